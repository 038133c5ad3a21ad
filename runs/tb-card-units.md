# Card-level cases: flash fallback, MDIO, LEDs, resets and host-side errors

Seven new top-level cases drive the parts of the card around the datapath through its pins, with
the scenarios in `tests/tb/scenarios_card.py` (verification chapter, card-level cases). Two of them
found faults in the card, and one needed a change of an existing case.

## Causes and fixes

`tb_smoke` failed at 1a0ec49 before any of this work: it expected LEDs `1111` after the bring-up,
and the card showed `1110`. The LED driver follows the control chapter, where LED 0 is dark in
ticks 0 and 1 of every beat with good clocks, and a case never leaves tick 0 (41.9 ms). The card is
right, so the check now expects `1110`.

The flash cases first started their streams at 16,201 us, taken from the control chapter's 798,000
`ctrl` cycles. On the card the load had written 13,508 of 13,522 words at 16,218 us and ended by
16,238 us, so the host failed the case with the load still running. The streams now start at
16,401 us and the weights were ready at 16,561 us.

The Ethernet counters cross into `ctrl` through a bundle, so a counter read at the head of a request
sometimes missed the request's own frame, and the good-frame count of `tb_host_errors` moved by 1 or
2 for the same fault. Every counter read now follows 16 scratch reads in the same request. The
erased flash of every case ends the fallback load with result 3, which sets error flag 2, so the
LED and flag checks start from flags `4`.

The first datapath sweep sent each clearing write about 200 ns too late, because the accept came
less than 1 us after the reset was set and the setting request itself takes about 2 us. The resets
now last 20 windows with the accept in the last one. Verilator takes no `defparam` below the top
level, so `tb_led_blink` is built with a copy of `zt_control.sv` whose `LED_TICK_LOG2` default is
10, made under `build/` by `run_tb.py`.

The first `eth_tx` reset of `tb_eth_resets` was meant to cut a reply on the line, but up to a542e48
its request of 183 reads was still running when the reset came, and a reply that arrived while the
host slept was taken off the queue unseen, so the no-reply check could not have failed. At 7d0a886
a request of 125 reads replies from about 18 to 26 us after the reset write, the reset at 21.6 us
cuts it, and the case requires exactly one frame with a bad FCS at the PHY and no good reply in the
bridge log. `tb_eth_resets` passes there in 52 s.

An `eth_tx` reset leaves no request answered in the first cycle after it, by design: no byte reached
the parser before edge 10, and requests read at edges 10 to 13 found the card without addresses.
The interface chapter now gives these figures and the bound of 24 cycles that the case checks.

## Faults in the card

`tb_eth_rx_cut` fails and is listed. A 1,500-byte request cut by an `eth_rx` reset gets no reply,
as it should, but the next request, sent 40 us later, is dropped and counted as a UDP checksum
error. The Ethernet chapter has the parser abandon a frame without an end word at the next start
flag, without a count. The checksum state of the cut frame appears to survive into the next one
(the RTL was not changed or traced further).

    HOST ERROR: first request after the cut frame: no reply to request 0x00000106 after 1 attempts of 200000 ns at 329.5 us
    HOST ERROR: counters around a frame cut by the eth_rx reset: {'good': 3, 'udp_check': 1} at 335.2 us

`tb_slow_readout` fails and is listed. Every record arrives in order and the counts agree (26 full
records, 16 overflow headers, 8 lost accepts, 42 datagrams), but the result words in body words 12
to 19 carry zero in bits [15:7], where the DAQ chapter puts the result word in the result-link
format and the model has the hit mask. The same tracks leave bit-exact on the result link, so the
ring appears to take the word before the formatter joins the hit mask.

    HOST ERROR: record 0 of accept 0: 2 body words differ, word 13 0x10000000 expected 0x1000FF80 mask 0xFFFFFFFF, ...
    HOST: readout outcomes {'full': 26, 'overflow': 16, 'na': 0, 'lost': 8, 'absent': 0}, 50 accepts taken, 22 records with body errors

## Results

The figures are from a542e48, where the short set passed with `-j 3` in 7 min 4 s with the build
cached (18 passed, `tb_drift` its listed miss), and the long set in 5 min 37 s (3 passed, the two
listed misses failed as listed). After merging main with its DAQ cases, the short set at 8378bc1
gave 18 passed with `tb_drift`, `tb_daq` and `tb_counter_reset` failing as listed (10 min 28 s with
the build), and the seven cases of this record gave the same verdicts at 8378bc1 and bbd4177. The
hit mask fault of `tb_slow_readout` is the one that the DAQ cases list too.

| Case | Set | Before | After | Wall time |
|---|---|---|---|---|
| `tb_smoke` | short | fails on the LED check at 1a0ec49 | passes | 79 s |
| `tb_host_errors` | short | | passes | 34 s |
| `tb_eth_resets` | short | sweep missed the datapath accepts | passes | 50 s |
| `tb_flash` | long | load still running at the stream start | passes, 204 `E` tracks bit-exact | 330 s |
| `tb_flash_bad_crc` | long | | passes, result 4, 116 tracks flagged | 323 s |
| `tb_eth_rx_cut` | long | | fails, listed | 17 s |
| `tb_slow_readout` | long | | fails, listed | 81 s |
| `tb_led_blink` | long | no build with `defparam` | passes | 63 s |

Lines from the reset sweep of `tb_eth_resets` at a542e48 (edge 0 is the first cycle after the
reset):

    PROBE: eth_rx offset -2 frame start +0 probe edge 0 answered
    PROBE: eth_tx offset +16 first read edge 12 dropped
    PROBE: eth_tx offset +18 first read edge 15 answered
    PROBE: datapath offset -4 accept edge -1 taken 0 headers []
    PROBE: datapath offset -3 accept edge 0 taken 1 headers ['0x12638000']
    PROBE: link fillers 2 quadrant done/done first core edge 22

The flash cases ran at 61 us of simulated time a second (`speed 61.123 us/s`, 16,622.8 us in
326 s), against 36 us a second for `tb_smoke` with its streams and Ethernet weight load.

## Planted faults

Each check was seen to fail with a wrong expected value in a copy of `scenarios_card.py`, which was
then restored: the MDIO read-back, the unanswered PHY address, the queued MDIO write, LED 2 (seven
LED checks failed), the counter of a bad FCS, the replies with full slots, the run count of a
retransmission, the `eth_rx` first-cycle reply (six offsets failed), the `eth_tx` answer edge at 10
(five offsets failed), the accepted quadrant statuses of a link reset, the fallback result and the
word count of the flash load, the readout sequence number, the not-available flag after a datapath
reset (three accepts failed), the heartbeat length and the single dark tick of LED 2, and at 7d0a886
the count of cut replies at the PHY and the no-reply check of the cut reply.

## Not checked

No case asserts the `ctrl` reset alone, because on the card it comes only with PLL B, which resets
`eth_rx` and `eth_tx` too. The reset sweeps run without tracks. The blink of clocks that are not
good lasts only the first microseconds and was not seen, and the blinks were seen with a tick of
20.48 us, not the card's 41.9 ms. The flash cases use the model's images only: a busy flash, a
missing flash and a `ctrl` reset during the load are left to the control unit test.
