T3: the top's clk_core tree and the trunk to the partitions
==========================================================

T3 covers four clock tree trials on T2's scanned database (the top against
the placed partition views of P2), each a run of ``flow/top/cts.tcl`` or a
variant of it, judged by ``report_clock_latency`` at the slow corner with
placement parasitics. None went further than the tree.

With the stock settings of the partition (a buffer every 100 um), the tree
builder put the 568 clock gates, the eight banks and the four partitions'
``clk_core`` pins on one macro tree of 580 sinks, 16 levels deep::

    [INFO CTS-0099]  Sinks 580
    [INFO CTS-0101]  Average sink wire length 3547.67 um
    [INFO CTS-0102]  Path depth 16 - 16
    [INFO CTS-0036]  inserted 543 delay buffers

Every gate was balanced to the farthest partition pin, and the register tree
to the gates, so the top's registers came out later than the partitions'
pins:

.. list-table::
   :header-rows: 1

   * - Trial
     - Partition pin, earliest (ns)
     - Latest top sink (ns)
     - Note
   * - stock, 100 um between buffers
     - 4.17
     - 6.65 (``port_count_flat[1012]``)
     - macro tree 16 levels
   * - 400 um between buffers
     - 3.26
     - 5.58
     - 6 levels; the partition path dips to the middle of the top region
       and back
   * - a buffer inserted ahead of the partition pins
     - no tree
     - 28.22
     - ``[WARNING CTS-0105] Net "clk_core" already has clock buffer ...
       Skipping...``: the builder left the whole net unbuffered
   * - own trunk, 400 um between buffers in the top
     - 1.61 (``u_port1/clk_core``)
     - 2.81 (bank 2 ``A_CLK``)
     - 8 stages of ``sg13g2_buf_16`` to each partition

The trunk is what the flow now builds (``flow/top/trunk.tcl``). The
partitions' pins are taken off ``clk_core`` before the tree is built, so the
builder balances the top's own sinks only, and then one chain of the same
number of ``sg13g2_buf_16`` stages runs from a root by the clock pin along
the band to each partition pin, at most 450 um between stages. Equal stage
counts keep the four partitions within the wire difference of one another.

The partition's own tree adds its insertion delay behind the pin (1.25 ns
for clk_core in P5), so the partitions' core-side flops sit near 2.9 ns
against the top's sinks between about 1.6 and 2.8 ns. Whether the domain
meets 0.6 ns of skew and 4.6 ns of insertion across the hierarchy is for
the flat check on the routed levels to say; these trials only chose the
structure.

T5: the top on P6's views after the tree
----------------------------------------

T5 ran the committed top flow at 94f1d83 (core reset bypass in test mode,
banks on the register tree 0.5 ns ahead of the mean edge) against the views
that P6 wrote from its repaired database; T4 before it had used the placed
views, whose clock pins carried the whole unbuffered clock net (5.1 pF), and
its repair stopped on 2,837 hold buffers that could not be legalized
(DPL-0036). In T5 the trunk took 7 stages to each partition, the register
mean came out at 2.175 ns and the banks' target at 1.675 ns::

    clk_core trunk: 7 stages to each partition
    bank clock: u_pool.g_bank\[0\].u_ram.u_macro on clknet_2_1_0_clk_core_regs
    bank clock target 1.675 ns, register mean 2.175 ns

After repair (both corners, placement estimates), with 2,233 buffers on 86
long nets and 1,026 hold buffers:

.. list-table::
   :header-rows: 1

   * - Group
     - WNS (ns)
     - TNS (ns)
     - Failing
   * - clk_core
     - -0.162
     - -0.874
     - 13
   * - clk_p0, clk_p3
     - -0.257, -0.253
     - -0.965, -0.953
     - 4 each
   * - path delay (crossings)
     - -0.021
     - -0.021
     - 1
   * - hold, both corners
     - +0.036
     -
     -

Global routing did not converge. After its 100 extra iterations overflow
remained, the router dropped the double-spacing rule of one clock net
(``[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net:
clknet_1_1_0_clk_core_regs``) and started again, and the run was stopped at
the 46th iteration of that second round, so no congestion report was written.
At placement the same design had routed globally with no overflow, so the
congestion comes from the tree, its non-default rules and the repair
buffers; where it lies is not known yet. A review of the changed plan then
found the 0.5 ns bank lead and the unbalanced trunk (review rows R15 and R16)
and channels of 45.6 um against 40 (R17); the lead and the channels are
changed in the committed flow, the trunk balance is open. No top run has
reached detailed routing.
