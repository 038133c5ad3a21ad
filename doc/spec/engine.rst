Network engine and output stage
===============================

Each of the four track slots has its own network engine, ``zt_engine``. An
engine takes one track every 24 ``core`` cycles and returns the track's two
output sums together with its range words. The four engines share one output
stage, ``zt_output_stage``, which applies tanh to the sums and scales the
result to z and theta. Both blocks compute exactly the integers of the
track arithmetic chapter (hidden sums, ``tanh16``, output sums, range
scaling), with every product shifted by ``>>> 12`` before it is added.

An engine has 27 MAC lanes, one MULT18X18D each, and 14 weight memories of
1024 x 18 (one EBR each, two lanes to a memory). A lane reads one weight a
cycle from its own memory port through the EBR's output register, and the
same address goes to every lane, so
lane ``l`` finds the weight it needs in slot ``c`` of the window at word
``24*set + c`` of its half of the memory. A fifteenth EBR holds the tanh
table, read through both ports.

Engine interface
----------------

All signals are in ``core``. ``SIDE_WIDTH`` is a parameter (16 by default).

=================  =====  ===========  ==================================================
Signal             Dir    Width        Meaning
=================  =====  ===========  ==================================================
``clk``            in     1            ``core`` clock
``rst``            in     1            Datapath reset, synchronous, active high
``start``          in     6            First cycle of a track, presented with ``x[0]``,
                                       as six identical copies
``x_in``           in     18           ``x[i]`` in cycle ``i`` after ``start``, i = 0..17
``set_in``         in     5            Weight set of the track, sampled with ``start``
``side_in``        in     SIDE_WIDTH   Side information, sampled with ``start``
``copy_in``        in     33           Weight copy broadcast, ``copy_word_t``
``out_valid``      out    1            Output sums presented, one cycle
``out_sum0``       out    28, signed   ``o[0]``, output bias included
``out_sum1``       out    28, signed   ``o[1]``, output bias included
``out_range``      out    4 x 18       ``ZC``, ``ZH``, ``TC``, ``TH`` of the track's
                                       set, ``ZC`` in bits ``[17:0]``
``out_side``       out    SIDE_WIDTH   ``side_in`` of the track
``copy_error``     out    1            A copy word arrived out of store order, sticky
                                       until ``rst``
=================  =====  ===========  ==================================================

``out_valid`` is asserted exactly 55 cycles after ``start``. The output
ports are zero while ``out_valid`` is low, so the output stage can combine
the four engines with an OR. The one exception is a track cut by ``rst``
(see Reset), whose sums can stay on the ports for one cycle with
``out_valid`` low. The engine holds every word of a set that the
network and the range scaling use, so the output stage needs no copy of
the weights.

Starts must come a multiple of 24 cycles apart while a track is in flight,
which the fixed slot phases of the grid guarantee. A new track can start
every 24 cycles with no gap, for as long as the input lasts. ``set_in`` and
``side_in`` need only be valid in the ``start`` cycle, and ``x_in`` is
ignored in cycles 18 to 23. A ``start`` that breaks the 24-cycle spacing
resynchronizes the engine, and tracks then in flight give wrong sums with
``out_valid`` still asserted, so the integration must not do it.

Lane schedule
-------------

Within a track's window the lanes work through 24 slots. Slot ``c`` of the
track that started at cycle 0 has its weight address at cycle ``c + 1``,
its weight and operand at the multiplier inputs at cycle ``c + 3`` and its
product added at cycle ``c + 6``. Lane ``l`` has position ``m = l mod 9``
and group ``g = l div 9``.

=========  ===============================  ==========================================
Slot       Operand                          Work
=========  ===============================  ==========================================
0          65536                            ``B1[l] << 4`` (the bias as a product)
1 to 18    ``x[c - 1]``, all lanes          ``x[i] * W1[l][i]`` for node ``l``
19 to 21   operand chain of position m      Output products and output biases of
                                            the previous track
22         ``x[m]``                         ``x[m] * W1[27 + g][m]``
23         ``x[9 + m]``                     ``x[9 + m] * W1[27 + g][9 + m]``
=========  ===============================  ==========================================

Each lane accumulates three segments a window: slots 0 to 18 give hidden
sum ``a[l]`` of nodes 0 to 26, slots 19 to 21 give the lane's share of the
previous track's output sums, and slots 22 and 23 give its share of node
``27 + g``. The accumulator is cleared through its flip-flops' synchronous
reset after the last slot of a segment. Products that a lane does not use
are cleared in the multiplier's output register.

The output products of a track are formed in the next track's window:

========  =========================  ========================  =========================
Lanes     Slot 19                    Slot 20                   Slot 21
========  =========================  ========================  =========================
0 to 8    ``h[m] * W2[0][m]``        ``h[9+m] * W2[0][9+m]``   ``h[18+m] * W2[0][18+m]``
9 to 17   ``h[m] * W2[1][m]``        ``h[9+m] * W2[1][9+m]``   ``h[18+m] * W2[1][18+m]``
18 to 20  ``h[27+e] * W2[0][27+e]``  ``B2[0] << 4`` (lane 18)  idle
21 to 23  ``h[27+e] * W2[1][27+e]``  ``B2[1] << 4`` (lane 21)  idle
24 to 26  idle                       idle                      idle
========  =========================  ========================  =========================

In this table ``e`` is ``l - 18`` for lanes 18 to 20 and ``l - 21`` for lanes
21 to 23. The output biases are products with the operand 65536, like the
hidden biases. Lanes 0 to 17 use all 24 slots, lanes 18 and 21 use 23,
lanes 19, 20, 22 and 23 use 22 and lanes 24 to 26 use 21, so 632 of the 648
lane-slots are busy, one for each multiply-accumulate of the network.

Every lane has its own operand register (``operand_replica``), which
drives the A input register of its multiplier and can be placed beside it.
It loads one cycle before the slot from one of three sources: the input
stream (a copy of the second input delay stage for each nine-lane group),
the head of its position's operand chain, or for lanes 18 to 23 the
register of node ``27 + (l - 18) mod 3``. The bias operand 65536 is loaded
through the register's synchronous set and reset. Its selects are copies of
the phase for each lane, taken from phase ``c + 1`` for slot ``c``. A lane
outside 18 to 23 needs one LUT a bit in front of its register.

Each position ``m`` has two chains. The input chain of two registers takes
``x[m]`` and ``x[9 + m]`` as they stream past. The operand chain of three
registers takes ``h[m]``, ``h[9 + m]`` and ``h[18 + m]`` from the tanh
pipeline in that order, so ``h[m]`` is at its head when slot 19 is read.
It then shifts once after each read of slots 19 to 22, and in the first two
of these shifts it takes ``x[m]`` and ``x[9 + m]`` from the input chain at
its tail. Its head therefore gives ``h[m]``, ``h[9 + m]``, ``h[18 + m]``,
``x[m]`` and ``x[9 + m]`` in slots 19 to 23. Lanes 18 to 23 take ``h[27]``
to ``h[29]`` in slot 19 instead, and lanes 18 and 21 take 65536 in slot 20.

The lanes ``m``, ``m + 9`` and ``m + 18`` of a position sit in three DSP
rows. When one multiplexer per position drove their multiplier inputs
directly, a flop, a LUT and a route across rows shared the cycle, and those
paths were the worst engine endpoints of the card in closure run 8
(engine operands record). With
a register per lane the route across rows ends at a fabric flop, and the
multiplier input is one short route from it.

Sums and activations
--------------------

Cycles below are counted from the track's ``start``.

=========  ================================================================
Cycle      Event
=========  ================================================================
0          ``start``, ``x[0]``, ``set_in`` and ``side_in`` presented
1          Address of slot 0, formed from ``set_in`` in cycle 0
3          First products (bias slot) at the multiplier inputs
25         Hidden sums of nodes 0 to 26 in the lane accumulators, copied
           into the holding register
30         Shared partials in the lane accumulators, into the adder tree
34         Sums of nodes 27 to 29 (tree and ``B1[27..29] << 4``) into the
           holding register
26 to 40   tanh, two nodes a cycle (steps 0 to 14)
30 to 44   Activations of steps 0 to 14 written into the chains
46 to 48   Output slots 19 to 21 at the multiplier inputs (next window)
52         Output partials in the lane accumulators, into the adder tree
55         ``out_valid`` with ``out_sum0`` and ``out_sum1``, each a
           three-input sum taken from the tree's second level
=========  ================================================================

The tanh port A takes nodes 0 to 4, 9 to 13 and 18 to 22 in steps 0 to 14,
port B nodes 5 to 8, 14 to 17, 23 to 26 and 27 to 29. A lookup forms
``u = min(|a| >> 8, 1023)`` and the sign of ``a``, reads ``TANH[u]`` and
negates it for negative ``a``, as the arithmetic chapter defines
``tanh16``. Nodes 27 to 29 go last because their sums come from the adder
tree four cycles after the shared slots.

The holding register does not keep the 28-bit sum. It keeps a 13-bit code
that holds exactly what ``u`` and the sign need:

=======  ==================================================================
Bits     Content
=======  ==================================================================
12       Sign of ``a`` (bit 27)
11       ``a`` outside ``[-2^18, 2^18)``, so ``u`` is 1023
10 to 1  Bits 17 to 8 of ``a``
0        Bits 7 to 0 of ``a`` are all zero
=======  ==================================================================

For ``a`` inside the range, ``|a| >> 8`` is bits 17 to 8 when ``a`` is
positive, and their complement plus the zero flag when it is negative,
since ``-a = ~a + 1`` carries into bit 8 only when the low byte is zero.
That value reaches 1024 only for ``a = -2^18`` and is then limited to 1023.
For example, ``a = -512`` gives bits 17 to 8 of ``0x3FE`` and a set zero
flag, so ``u = 0x001 + 1 = 2``. The code was checked against the formula
for every ``a`` in ``[-2^20, 2^20)`` and at the 28-bit limits.

The adder tree has three nine-input groups. For the shared slots group
``g`` adds lanes ``9g`` to ``9g + 8`` and ``B1[27 + g] << 4``. For the
output slots group 0 adds lanes 0 to 8 and 18 to 20 into ``out_sum0``, and
group 1 adds lanes 9 to 17 and 21 to 23 into ``out_sum1``. An output sum
skips the tree's last two levels. It is the sum of the group's two
second-level pairs and a register that holds the group's last lane plus its
three extra lanes, formed beside the second level. A lane's share
of either is at most two products of magnitude ``2^22``, so the first tree
level is 26 bits wide and the sums are 28 bits, as the arithmetic chapter
states for ``a``.

The range words of a track are read through port 27 in slots 0 to 3 of its
own window and travel with the track to the engine output.

Control copies
--------------

A control signal that would drive several hundred flops across the three
DSP rows is registered once for each lane group, input position or port.
The copies are named ``*_replica`` so that synthesis keeps them apart.
Each is registered one cycle ahead, so it switches in the same cycle as
the decode it replaces. The operand selects are the exception, a cycle
earlier still, because the operand register sits in front of the
multiplier's own input register.

===============================  ======  ================================================
Copy                             Count   Drives
===============================  ======  ================================================
``hold_load_replica``            9       Holding register of lanes ``3t`` to ``3t + 2``
``acc_last_replica``             27      Accumulator clear of lane ``l``
``hold_extra_replica``           1       Holding register of nodes 27 to 29
``track_shift_replica``          3       Side words, range stages 1 and 2 of the tracks
``input_shift_replica``          9       Input chain of position ``m``
``chain_shift_replica``          9       Operand chain of position ``m``
``chain_refill_replica``         9       Same, input chain into its tail
``stream_replica``               3       Input stream of lanes ``9g`` to ``9g + 8``
``take_bias_replica``            27      Operand register of lane ``l``, 65536
``take_chain_replica``           27      Same, head of the operand chain
``take_extra_replica``           6       Same, lanes 18 to 23, nodes 27 to 29
``step_replica``                 4       Low and high half of each tanh port's pick
``out_load_replica``             2       Output sums, output range and side words
===============================  ======  ================================================

``out_valid`` still comes from the phase and ``track_valid`` directly, so a
reset in the cycle before the output is handled as before.

``phase_hot`` carries the ``replica`` attribute as well. Its bit 0 has the
same D input as the load copies, and synthesis would otherwise merge it into
one of them and route every user of the phase to that lane group. For the
same reason the copy follower gives the word counters their own copies of
``word_valid`` and ``word_first`` (``count_valid``, ``count_first``), and the
counters keep their last-input and last-node compares as flags, so that
``word_first`` only selects between the next position and the fixed
position after a set's first word.

Weight memories
---------------

Memory ``r`` (0 to 13) holds lane ``2r`` in words 0 to 479 and lane
``2r + 1`` in words 512 to 991. Port A reads for lane ``2r`` and port B for
lane ``2r + 1``. The upper half of memory 13 has no lane and serves as port
27, which reads the biases of nodes 27 to 29 and the range words. For set
``n`` the word at ``24n + c`` of a lane's half holds:

=========  ========================================================================
Slot c     Content
=========  ========================================================================
0          ``B1[l]``
1 to 18    ``W1[l][c - 1]``
19         ``W2[0][m]`` (lanes 0 to 8), ``W2[1][m]`` (9 to 17),
           ``W2[0][l - 18 + 27]`` (18 to 20), ``W2[1][l - 21 + 27]`` (21 to 23)
20, 21     ``W2[0][9(c - 19) + m]`` (lanes 0 to 8), ``W2[1][9(c - 19) + m]`` (9 to 17)
20         ``B2[0]`` (lane 18), ``B2[1]`` (lane 21)
22         ``W1[27 + g][m]``
23         ``W1[27 + g][9 + m]``
0 to 3     Port 27 only: ``ZC``, ``ZH``, ``TC``, ``TH``
16 to 18   Port 27 only: ``B1[27]``, ``B1[28]``, ``B1[29]``
=========  ========================================================================

Words not listed are never written and never used. Slots 19 to 21 are read
with the set of the previous track, all others with the set of the current
track.

Weight copy
-----------

Every engine has its own copy follower, ``zt_copy_follow``. Its flops
are named ``*_replica``, which synthesis keeps apart, because the four
followers see the same broadcast and would otherwise be merged into one
that drives all four engines across the die.

The engine follows the copy broadcast in store order. It numbers the words
from a word at address 0, counts set and offset, and places each of the
636 words ``W1``, ``B1``, ``W2``, ``B2`` and the four range words of every
set at the lane word above. The other sector parameters are ignored. A
word whose address is not the previous address plus one (other than
address 0) sets ``copy_error`` and is dropped, as are all words up to the
next address 0. The weight loader always starts a copy at address 0 and
sends every word in order.

A copy word is written six cycles after it is presented, through port A
of its memory. In that cycle both reads of the memory are skipped, and the
lanes keep the previous weight. A track in flight during a copy therefore
gets wrong sums. The engine does not protect itself against this, because
the weight loader flags every track from the commit until the copy ends and
starts the copy 120 cycles after the commit, which is longer than the 64
cycles from ``start`` to the output stage's result. A track that starts
after the copy ends reads only words that were written more than 80 cycles
earlier, because the last 82 store words are the card tables.

Reset
-----

``rst`` clears the phase counter, the tracks in flight and ``out_valid``.
A track whose ``out_valid`` would come after the first cycle of ``rst``
gives no output, in the engine and in the output stage alike, and a
``start`` in the first cycle after ``rst`` is taken normally.

Copy words and starts are ignored while ``rst`` is asserted, and the copy
count restarts only at the next word with address 0, so a reset in the
middle of a copy leaves the weights incomplete until a new copy. Weights
already in the memories survive the reset. The accumulators and chains are
not reset. They are cleared by the schedule before any track that starts
after the reset uses them, because the first start sets the phase.

The operand selects are copies of the phase taken a cycle ahead, which
assumes that the phase keeps rotating. In the cycle after a reset cycle or
after a ``start`` off the 24-cycle grid, the operand register therefore
loads by the old phase. That operand belongs to the slot two before the
new track's bias slot, and its product is dropped by the accumulator clear
after the slot before the bias slot.

Only ``out_valid`` among the output registers sees ``rst``. The sum, range
and side registers load from the phase and the track bits, which ``rst``
clears a cycle later, so a track due in the cycle after ``rst`` rises
leaves its sums on the ports for that cycle with ``out_valid`` low. The
output stage takes data only with a valid bit, and every engine is in
reset in that cycle, so the OR of the four engines is not disturbed. We
keep ``rst`` off these 150 or so flops because in the card it reached
them over 4.7 ns of routing (closure run 3 record).

Output stage
------------

=================  =====  ==================  ==========================================
Signal             Dir    Width               Meaning
=================  =====  ==================  ==========================================
``clk``            in     1                   ``core`` clock
``rst``            in     1                   Datapath reset, synchronous, active high
``in_valid``       in     4                   Output sums of engine ``k`` presented
``in_sum0``        in     4 x 28              ``out_sum0`` of engine ``k``
``in_sum1``        in     4 x 28              ``out_sum1`` of engine ``k``
``in_range``       in     4 x 4 x 18          ``out_range`` of engine ``k``
``in_side``        in     4 x SIDE_WIDTH      ``out_side`` of engine ``k``
``out_valid``      out    1                   Result presented, one cycle
``out_z``          out    16, signed          z, ``2^-8`` cm
``out_theta``      out    16                  theta, ``pi/65536`` rad
``out_side``       out    SIDE_WIDTH          Side information of the track
=================  =====  ==================  ==========================================

At most one engine may present sums in a cycle, and consecutive sums must
be at least 4 cycles apart. The stage ORs its four inputs, which relies on
the engines' zero outputs outside ``out_valid``. ``out_valid`` is asserted
exactly 9 cycles after ``in_valid``, so 64 cycles after the engine's
``start``. ``out_z`` and ``out_theta`` hold until the next result. Its
schedule, counted from ``in_valid``:

=========  ================================================================
Cycle      Event
=========  ================================================================
1          Sums and range words registered
2          ``|o|`` and sign
3          tanh lookups (both ports)
4          Table values registered
5          ``y[0]`` and ``ZH`` at the multiplier inputs
6          ``y[1]`` and ``TH`` at the multiplier inputs
7          ``ZC + ((y[0] * ZH) >>> 16)`` clamped to ``[-32768, 32767]``
8          ``TC + ((y[1] * TH) >>> 16)`` clamped to ``[0, 65535]``
9          ``out_valid``
=========  ================================================================

The multiplier is used in two of every four cycles. It runs without its
pipeline register. The clamps look only at the top bits of the 21-bit
scaled value.

Latency and resources
---------------------

The plan gave the engine 52 cycles from its first MAC to the output sums
and the output stage 7 cycles. The latency table counts the engine from
``start``, and there it took 57 cycles. Four of the five went before the
first product, because the set was registered, the slot number decoded
and the address registered before the block RAM read and the weight
register. The fifth was the fourth tree level, whose last adder ran
in a cycle of its own after the output partials.

The engine now takes 55 cycles from ``start`` (52 from its first
product). The address of slot 0 is formed from ``set_in`` in the start
cycle, which takes a stage that only waited out of both the address and
the input delay, and the output sums are three-input sums from the second
tree level. The other three cycles of the front (address register, block
RAM read, block RAM output register) are the cost of reading a weight at
160 MHz, and the multiplier's pipeline register stays in, because nextpnr
does not time the path inside a MULT18X18D.

The weight memories are DP16KD instances in ``zt_weight_ram`` with
``REGMODE`` set to ``OUTREG`` on both ports, because Yosys infers the
block RAM without its output register. The instance is used only under
``SYNTHESIS``. Simulation uses an equivalent behavioural memory with the
same two-cycle read, and the card flow reads a black-box declaration of the
DP16KD from the same file, because its cell library file has none. With the output stage's 9
cycles the two take 64 cycles, 5 more than planned.

``start`` and ``set_in`` must come straight from registers, because they
reach the weight address registers in the start cycle, ``set_in`` through
up to five LUT levels (the base adder and the address multiplexers). The
preprocessor's start copies and ``eng_set`` are registers.

The six bits of ``start`` must be equal in every cycle, and they are
separate flops with the same D. A single start flop used to drive the
phase register, every lane's operand selects and the weight address, well
over a hundred loads across all three DSP rows, and its routes to the far
lanes failed ``core`` timing on the routed card (b0473e5 seed 2, closure run 10).
Bits 0 to 2 now drive the operand selects of lanes 0 to 8, 9 to 17 and 18
to 26, bit 3 the phase and the other control registers, bit 4 the weight
address and bit 5 the input and operand chains. The preprocessor makes the
copies, with ``START_COPIES`` set to 7 in the card and the seventh going
to the DAQ ring as ``eng_start``. Each copy is a register of its own with
a name ending in ``_replica``, which keeps synthesis from merging them.
Every copy equals the former start in every cycle, and the schedule, the
latency and the behaviour after a reset or an off-grid start are
unchanged.

Resources and timing are recorded in the out-of-context run record of the
engine, the engine routing record and the engine operands record. The
figures there come from ``tests/unit/engine/ooc.sh``, which also places
four engines on one copy
broadcast (``zt_engine_quad_ooc``) and, with ``OOC_ROUTER2=1``, routes
with router2 and writes its congestion heatmaps.
``tests/unit/engine/ff_groups.py`` counts the flip-flops of a netlist by
signal, and ``tests/unit/engine/route_summary.py`` reads router2's
progress, wirelength and Fmax from a log and sums a heatmap by signal.

Flip-flops of one engine by group, out-of-context synthesis, before
(d5409ef) and after (ee3ca45) the changes of the engine routing record.
Groups are formed by hand from the signal names that ``ff_groups.py``
prints, and synthesis renames a few flops after the logic they feed, so
the split between groups is approximate while the totals are exact:

======================================================  ======  ======
Group                                                   Before   After
======================================================  ======  ======
Accumulators and their sums (``acc``, ``acc_sum``)       1,512   1,512
Adder tree (``level1`` to ``level4``, ``output_tail``)     958     958
Operand chains (input, activation, nodes 27 to 29)         864     865
Hidden-sum holding register (``sum``)                      840     378
Weight registers in the fabric (``weight_q``)              504       0
Operand registers (``operand``, ``extra_operand``)         270       0
Range and side words of the tracks in flight               371     371
tanh pipeline (``pick``, ``magnitude``, chain writes)      179     143
Control copies, copy follower, addresses, inputs, rest     498     537
Total                                                    5,996   4,764
======================================================  ======  ======

The operand registers of each lane (3c4a363) take one engine out of
context from 3,407 to 3,761 LUT4 and from 4,764 to 5,325 flip-flops, with
15 DP16KD and 27 MULT18X18D as before. The engine ran at 190.48 and
186.50 MHz on seeds 1 and 2, against 190.01 and 190.59 MHz before, and
each of these four runs ended on the tanh table read into its fabric
register.

The accumulator adder (``acc + product[35:12]``, one 28-bit carry chain
behind the multiplier's output register) keeps its cycle. Its sum must be
in ``acc_sum`` in the cycle after the last product, where the holding
register and the adder tree take it, so splitting the chain would add a
cycle. Dropping the output register for a fabric register instead would
put the multiplier's own delay on a path that nextpnr does not time, as
with the pipeline register above.

Verification
------------

``tests/unit/engine/run.sh`` builds the testbench ``tb_engine`` with
Verilator and Icarus, and a third time in Icarus with ``SYNTHESIS``
defined and ``tests/unit/engine/dp16kd_model.v`` in place of the block
RAM, so that the DP16KD instance and its pins are simulated too. It runs
all three on vectors from
``tests/unit/engine/gen_vectors.py``, which computes every sum, z and
theta from the formulas of the arithmetic chapter. The testbench loads all
20 sets through the copy port, streams 60 back-to-back tracks, rewrites two
sets with a second copy, and streams 60 more from a new grid phase. A third
run of 60 tracks is cut by a 6-cycle ``rst`` in the middle of a track, and
the next track starts in the first cycle after it. Track ``t`` reaches the
output stage on port ``t mod 4``. The testbench checks every engine sum,
every z and theta, both latencies, that exactly the tracks caught by the
reset are missing, and that an out-of-order copy word raises
``copy_error``, and it prints one ``passed, failed`` line. Extreme inputs
(``+-65536`` and the 18-bit limits), sets with full-range weights
(saturated tanh index) and two sets whose range words drive z and theta
into both clamps are included.
