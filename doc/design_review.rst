Design review
=============

The plan was reviewed before design work by reading and arithmetic, with
no flow run. Each finding below came with a failing case worked through
the plan, and the plan was changed for every one. A second review of the
plan raised four more cases (R2-1 to R2-4). The last column names the
test or run that covers each row. A row whose test does not exist yet
says so.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Output tanh and range scaling planned on idle engine lanes found
       the lanes and the tanh table busy with the next track, so the
       output stage needed 22 cycles and latency reached 117 of 119.
     - serious
     - One shared output stage after the engines with its own tanh table
       and one multiplier.
     - no test yet
   * - DR-02
     - A hit buffer that kept only the latest hit of a segment returned a
       background hit 300 ns after the track's hit as the fastest, or lost
       the hit. At the full link rate only 37% of tracks kept all nine.
     - serious
     - Hit memory banked by 512 ns window modulo 16, even and odd windows
       in two memories read in parallel.
     - no test yet
   * - DR-03
     - Scaling drift, crossing and position on one multiplier needed 27
       products a track and fell 3 cycles behind every window.
     - serious
     - Fixed 16-segment window, position scaled by a shift, 18 products.
     - no test yet
   * - DR-04
     - 30 lanes an engine needed 124 multipliers against the budget of
       112, on a wrong count of products.
     - serious
     - 27 lanes, 600 products in 23 of 24 cycles.
     - no test yet
   * - DR-05
     - The unclean counter was loaded only at loss of lock, so tracks left
       valid during a 25 us rescan, and a link down from power-up was
       never flagged.
     - serious
     - Counter held at its load value from reset and while unlocked, and
       counting only from the first good frame after lock.
     - no test yet
   * - DR-06
     - A commit at run stop rewrote weights while a track of the previous
       window still read them, and the track left valid.
     - serious
     - Every track flagged from the commit, a 120-cycle drain, flags held
       until the copy ends.
     - no test yet
   * - DR-07
     - The timing link's datapath reset also reset every aligner, so all
       links rescanned and commands were lost.
     - serious
     - Separate link and datapath resets in ``core``. Frames keep flowing,
       flagged, during a datapath reset.
     - no test yet
   * - DR-08
     - A grid that followed the timing frames moved by a cycle after a
       timing relock, and results left a cycle late, valid.
     - serious
     - Grid phase set once and free running. Timing frames pass a latency
       buffer and a phase mismatch is counted.
     - no test yet
   * - DR-09
     - The host armed a commit and kept loading another set, which was
       copied half written.
     - serious
     - Shadow writes refused with busy from the arm until the copy ends.
     - no test yet
   * - DR-10
     - The tanh lookups of the hidden sums took 15 cycles while the
       accumulators restarted after 24, so late lanes lost their sums.
     - minor
     - Holding register for the 30 hidden sums.
     - no test yet
   * - DR-11
     - 30 lanes of 21 words held 630 of 632 weights, leaving the output
       biases without a home.
     - minor
     - The output stage holds the output biases.
     - no test yet
   * - DR-12
     - A scrubber clear erased a hit written between its read and its
       write.
     - minor
     - A clear is dropped when the word was written after its read.
     - no test yet
   * - DR-13
     - In an accept burst the readout FIFO filled and a record of another
       window went out under the accepted number.
     - minor
     - A header reserved for every accept of the longest allowed burst,
       sent with an overflow flag when the FIFO is full.
     - not built yet (DAQ snapshot unit)
   * - DR-14
     - After a reset in mid-run the card took the run as stopped and
       copied an armed commit at once.
     - minor
     - Run state from the run-active bit of every timing frame.
     - no test yet
   * - DR-15
     - The copy time left out the sector tables and the copy clock.
     - minor
     - The whole store image copied at one word per ``core`` cycle.
     - no test yet

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A datapath reset lost a microsecond of hits while the unclean
       counters, which belong to the link reset, stayed at zero, so
       tracks with missing hits left valid. A reset held for 4.2 ms let
       the 13-bit window number wrap with the scrubber stopped.
     - serious
     - Unclean counters held at their load value during a datapath reset
       and until the hit memory has finished its clear pass.
     - no test yet
   * - R2-2
     - An event-window counter reset sent while the timing lane was
       rescanning was missed, and results went out valid under wrong
       window numbers.
     - serious
     - Results tagged with the window number of the CRC-checked 2D header.
       An unlocked timing link or a window mismatch flags the tracks.
     - no test yet
   * - R2-3
     - A reset of one side of a crossing replayed old FIFO contents or
       left a register request unanswered.
     - serious
     - A reset on either side clears both halves. A pending request is
       answered with status aborted.
     - no test yet
   * - R2-4
     - A link reset that settled the timing lane one bit later moved the
       grid by a cycle and every result left one cycle later.
     - serious
     - Grid phase tied to the 60 MHz reference. The timing frame selects
       only one of the window's 12 reference periods.
     - no test yet
