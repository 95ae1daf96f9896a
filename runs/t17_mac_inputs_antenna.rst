P15 to P17 and T17: MAC input delay cells and strict diodes in the partition
============================================================================

T16's ``make signoff`` left two own checks failing, flat timing in ``func``
at the slow corner (-0.039 ns at each walker's ``in_valid``) and the strict
antenna deck (2 gates over a ratio of 220 inside the partitions' bitmap
bank). These runs find both causes and try the fixes on the build folder of
P14 and T16, restarting each level from the stage that the fix changes. They
are not a clean ``make signoff``: the partition keeps P14's placement,
routing and first ECO round, and the top keeps T16's routed database and
redoes only its three ECO rounds.

Flat timing at the MAC inputs
-----------------------------

The failing path in T16 runs from ``p0_rx_valid`` (3.2 ns after the mean
clock arrival) through a delay cell and the input buffer at the top, then
two delay cells, the partition's input buffer and a third delay cell inside
the partition::

    3.200    5.320 ^ input external delay
    0.629    5.957 ^ hold42096/X (sg13g2_dlygate4sd3_1)
    0.194    6.151 ^ input37475/X (sg13g2_buf_4)
    0.628    6.779 ^ u_port0/hold19514/X (sg13g2_dlygate4sd3_1)
    0.632    7.411 ^ u_port0/hold18193/X (sg13g2_dlygate4sd3_1)
    0.242    7.653 ^ u_port0/input15793/X (sg13g2_buf_4)
    1.108    8.762 ^ u_port0/hold18194/X (sg13g2_dlygate4sd3_1)
    0.516    9.277 ^ u_port0/_32374_/X (sg13g2_and4_1)
                              -0.037   slack (VIOLATED)

The partition times the same input against 3.4 ns, of which 0.2 ns is the
top's wire, and passes it at +0.58 ns. The difference is the top's delay
cell. The top has no register on a port clock, so it times the MAC inputs
from the clock's source through the partition's view, and its repair stage
does so on the clock-tree views, before the partition's ECO rounds. There it
put delay cells in front of four inputs of each port (``rx_valid``,
``rx_data[16]``, ``[18]``, ``[30]``). On the final views those cells carry
0.60 to 0.62 ns of hold slack at the fast corner, which a probe on T16's
final database reads::

    0.247    0.249 v hold42096/X (sg13g2_dlygate4sd3_1)
   -0.432   -0.312   library hold time
             0.619   slack (MET)

The other three inputs with a top delay cell pass flat timing because the
partition gives them more setup slack (0.75 to 0.80 ns). The fix (ffa5f36)
is in the top's own ECO edits: each round swaps a delay cell between a MAC
pin and its partition for an ``sg13g2_buf_2`` when its hold slack exceeds
the ECO's hold margin by more than a delay cell's fast-corner delay, as the
relief on setup-critical paths already does elsewhere. T17's first ECO round
swapped all 16::

    MAC input delay cell hold42096 replaced by sg13g2_buf_2, hold slack 0.619 ns
    MAC input delay cells replaced: 16

A first attempt at the cause inside the partition was tried at placement and
not kept. The 39 registers that a MAC input reaches directly were placed in
the rows above their pins before global placement, since the placer had put
``in_valid`` 1.1 mm north of ``rx_valid``. The repair stage then gave every
direct input five delay cells (setup +0.23 ns at the partition, so about
-0.4 ns across the hierarchy with a top delay cell), because the wire had
been supplying part of the hold delay, and ``in_valid``'s AND gate still went
north to its other inputs. The change was reverted before any commit.

Noticed and left alone: the partition's first ECO round finds hold
violations on all 39 MAC input registers after routing and adds 53 delay
cells, so a direct input can end with 0.46 ns of hold slack at the fast
corner (``ethertype[13]``, five cells). The partition's setup on those
inputs still passes (+0.11 ns at the least), and the top adds no cell there.

Strict antenna deck inside the partition
----------------------------------------

The top's second ECO round places strict diodes at top-level pins only, so a
net inside a partition was never covered. P15 runs the deck on the
partition's routed GDS beside its first ECO round and places a diode at each
marked pin in the second round, as the top does (ffa5f36)::

    strict antenna deck on build/tpr_port/strict_marks/routed.gds (tpr_port), 808 s
    gates marked          58
    over 220              46
    largest ratio         518.6
    strict diodes: 30 placed, 0 pins skipped

P15's final GDS still had the two gates of T16 over 220, at the same ratio.
The mark lies inside the bitmap bank, 41 um from its pin row, and the nearest
pin was ``A_BIST_ADDR[5]`` on a tie net. P16 named every input within 0.6 um
of the nearest one (``A_ADDR[5]`` and ``A_BIST_ADDR[2]`` too) and left the
ratio at 228.6. A trace of the gate's net through the macro's layers in the
final GDS then showed it leaving the macro at ``A_ADDR[4]``, 1.3 um aside::

    GatPoly      1 shapes  bbox 402.07,80.56 .. 402.39,83.85
    Metal2      10 shapes  bbox 399.36,82.22 .. 403.70,123.20
    Via2         1 shapes  bbox 403.48,122.97 .. 403.67,123.16

So the deck's script now traces each marked gate inside an SRAM to the
macro's edge and writes that point as the mark (1792f12), and the 0.6 um
reach was taken out again. P17 names ``A_ADDR[4]``::

    mark at 402.1 81.6 moved to its macro pin at 403.57 122.28
    u_session.u_bitmap.u_bank.u_macro {A_ADDR[4]} 228.6

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - T16 with P14
     - this work
   * - partition sign-off (P15)
     - SIGNOFF PASS, setup +0.025 ns, hold +0.053 ns
     - SIGNOFF PASS (30 checks, lock included), setup +0.030 ns, hold
       +0.052 ns, IR 0.097%, 31.7 mW
   * - strict deck on the partition's final GDS, over 220
     - 2 (228.6)
     - P15 2 (228.6), P16 2 (228.6), P17 0 (largest 200.6)
   * - top ECO rounds (T17, on P15's views)
     - ECO1 64 min, ECO2 47 min, ECO3 26 min
     - ECO1 98 min, ECO2 50 min, ECO3 28 min, beside the partition's runs
       on shared cores; finish clk_core +0.106 ns, hold +0.230 ns (flow)
   * - flat timing, ``func`` slow, clk_p0 to clk_p3
     - -0.037, -0.039, -0.015, -0.031 ns
     - +0.030 ns on each (the partition's own worst path,
       ``u_session.u_pointer_valid.valid[11]``); ``func`` fast, ``shift``
       and the clock trees pass (clk_core skew 0.562 ns)
   * - strict deck on the top's final GDS, over 220
     - 2 (228.6)
     - 2 (228.6), the P15 gate that P17 clears; the top's own gates at
       most 200.4 (6 over 200, four of them inside the partitions)

P16 and P17 ran in a separate clone on four threads, so their routing after
the second ECO round is not what the Makefile's nine threads give; they
show whether the diodes reach the gate, not the figures of record. T17 was
not signed off in full: only sign-off's ``slack`` check ran (``--only
slack``: setup +0.106 ns, hold +0.048 ns), and the flat checks read its
parasitics. T17 holds P15, so its GDS still has P15's gate. The next clean
``make signoff`` is the run of record for both fixes.
