T12: the top's stages with the ECO lessons, to global route
===========================================================

T12 ran the top's flow from synthesis to global route with the stage scripts
of 301b346 (one shared script per stage, the ECO rounds' clock and repair
edits moved into the clock-tree and repair stages, antenna diodes at the
partition edges) and the pool's read select split by bank column (ce5034e),
against P10's views. It was a trial: P10 predates the partition's RTL
changes, so no top built on it can be signed off, and it was not routed
further. P12 is the partition that the next top run will use.

Global-route overflow
---------------------

T6's global route left 194 overflows, 154 of them in the gcells around the
west mouth of the northern bank group's pin channel (x 3,600 to 3,650 um,
y 600 to 750 um, Metal5 and Metal3), on ``u_pool.bank_q`` and
``u_engine.write_data`` nets::

    violation type: Horizontal congestion
        srcs: ... net:u_engine.write_data\[59\] ... net:u_pool.bank_q\[110\] ...
        comment: capacity:22 usage:24 overflow:2
        bbox = (3614.4000, 676.8000) - (3621.6000, 684.0000)

A bank blocks Metal1 to Metal4, so a wire leaves a pin channel only through
its mouths on Metal3 and Metal5, and above a bank only TopMetal1 runs
upright. Each group's 4:1 read select took its four banks' registered words,
but a group's four banks stand two in each bank column, and T6 placed both
group registers beside the east mouth (x 4,304 to 4,502 um). So the 128
register outputs of banks 4 and 6 left the northern channel through its west
mouth, beside the write data coming in.

The fix selects each column's pair first, inside its part of the channel,
so 64 bits leave it. A ``(* keep *)`` wire between the two selects did not
survive synthesis (the netlist's ``west_q`` was driven and never read), so
the pair select is a wrapper of kit cells, ``tpr_word_select``, as the clock
gates are. The bench passes all twelve runs with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Where
   * - T6
     - 4:1 select per group
     - 194
     - 154 at the west mouth of the northern channel
   * - T12
     - 2:1 per column, then 2:1; Metal5 adjusted by 15%
     - 2
     - Metal5 over bank 6's east end (x 3,622 to 3,636 um, y 742 to 749 um)
   * - T12
     - Metal5 adjusted by 12%, as GRT-0704 advised
     - 1
     - west end of the northern channel (x 2,923 um, y 677 to 684 um)
   * - T12b
     - repair again with 0.05 ns of hold margin instead of 0.1
     - 1
     - the same gcell (y 670 to 677 um)

The last gcell is at the channel's far west end, where wires from the logic
part come down the channel beside ``u_port1`` and enter the pin channel
(its nets are hold and repeater cells' outputs on bank inputs, two bank clock
nets, ``write_data[39]`` and three ``bank_q`` bits). Thirty congestion
iterations did not move it, so the top now saves its route with that one
overflow and leaves it to the detailed router, which cleared 194 in T6.

Clock tree and repair
---------------------

The clock-tree stage gave six banks four buffers of their own beside their
feeds (bank 0, banks 1 and 3, banks 5 and 7, bank 6; banks 2 and 4 hang on
nets without registers) and delayed 63 clock gates whose registers came more than
0.5 ns before the latest register (3.115 ns); two were kept for their hold
slack. The top tree was delayed by two stages (register mean 2.597 ns, the
partition view's internal latency 0.809 ns) and the partitions padded by 1
to 4 stages.

.. list-table::
   :header-rows: 1

   * - After repair (estimates, slow)
     - T6
     - T12 (hold margin 0.1 ns)
     - T12b (hold margin 0.05 ns)
   * - clk_core setup
     - -0.085 ns
     - -0.112 ns (10 endpoints)
     - -0.048 ns (6 endpoints)
   * - hold
     - -
     - +0.031 ns
     - +0.019 ns
   * - hold buffers inserted
     - 528
     - 1,063
     - 1,221
   * - delay cells swapped off setup paths
     - -
     - 3
     - 2

Antenna diodes
--------------

Before global routing the stage placed 790 ``sg13g2_antennanp``: 392 beside
partition inputs and 398 beside top gates that a partition drives.
Legalization moved them at most 281 um, into the band and the channels
beside the partitions. Whether they clear the stricter deck's markers is
shown only on a routed GDS (``make strict-antenna``), which T12 did not
reach.

Not run
-------

Detailed routing, the ECO rounds, the GDS and every sign-off check: the
cores went to P12. The hold-buffer count at repair is twice T6's and was not
traced; the ECO rounds' figures on a routed T12-like database are unknown.
