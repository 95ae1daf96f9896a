R1: the top's RTL comparison, fixed in the RTL
==============================================

Runs T6, T9, T10 and T11 failed sign-off's ``rtl`` item on ``tpr_top``::

    fail outputs: 1 of 177 outputs differ from the RTL: sts_tdata[63]
    fail registers: 11 of 12025 registers' next states differ from the RTL: u_engine.group_count[1][0], ...

``equiv`` against the synthesized netlist passed, so the difference lay
between the RTL and synthesis, not in the layout.

Cause
-----

- ``u_engine.group_count`` (``rtl/top/tpr_record_engine.sv``) was an
  unpacked array of eight 4-bit counts. Synthesis named its flops
  ``group_count[0][0..15]`` and ``group_count[1][0..15]`` (two 16-bit words),
  while the check reads the RTL as eight 4-bit words, ``group_count[0..7][0..3]``.
  A name such as ``group_count[1][0]`` then stands for different bits on the
  two sides, the check paired them, and ``flushed_count``, the sum of the
  eight counts, was unmatched.
- ``sts_tdata`` (``rtl/top/tpr_config.sv``) was a 64-bit register without
  reset, loaded with ``{10, 14'd0, address, data}`` at every read. Bits 63:48
  are constants, so synthesis put tie cells in place of their flops. Bits
  62:48 match the RTL's start of zeros; bit 63 (1 in the netlist, 0 in the
  RTL until the first read) did not.

Fix (RTL, no synthesis script change)
-------------------------------------

- ``group_count`` is a packed ``logic [7:0][3:0]``. Both sides now name its
  bits ``group_count[0..31]``; the logic is unchanged.
- Only the address and data of a response are registered (``sts_body``,
  48 bits, loaded as before); ``sts_tdata`` is ``{2'b10, 14'd0, sts_body}``.
  The status beat keeps the interface specification's format (bits 63:62 10,
  61:48 zero), and bits 63:48 are constant in the RTL as in the netlist, so
  the ``[[allow]] constant_output`` entry for ``sts_tdata[63:48]`` stays as it is.

``flow/common/synth.tcl``, shared with the partition, is unchanged.

Before and after
----------------

Synthesis with ``make top-synth TOP_CPUS=11-12`` (2 min 31 s), then sign-off's
``rtl`` check on that netlist; "before" is the same on an export of HEAD.
``rtl`` reads the final netlist from ``files.odb``, and ``--early`` does not
run it, so a throwaway copy of
``signoff/tpr_top.toml`` (``build/rtl_synth/tpr_top_synth.toml``, not
committed) points ``files.odb`` at a database written by OpenROAD from
``synth.v`` (``read_verilog``, ``link_design``, ``write_db``, no placement), takes
the partition's LEF from P10's views and leaves out ``[[inserted]]``, whose scan
ports the synthesized netlist does not have yet. Command:
``signoff run build/rtl_synth/tpr_top_synth.toml --only rtl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - before (HEAD 769086d)
     - after
   * - ``group_count`` flops in ``synth.v``
     - ``group_count[0][0..15]``, ``group_count[1][0..15]``
     - ``group_count[0..31]``, as in the RTL
   * - ``sts_tdata[63:48]``
     - flops in the RTL, tie cells in ``synth.v``
     - constants in both, tie cells in ``synth.v``
   * - flops, cells (buffers and ties aside)
     - 11,986, 49,032
     - 11,986, 48,881
   * - ``rtl`` on the synthesized netlist
     - FAIL, 4 of 6 items, 914 s: ``sts_tdata[63]`` of 183 outputs, 11 of
       12,025 registers (``u_engine.group_count[1][0..3]``,
       ``flushed_count[0]`` and 6 more); no partner for RTL
       ``sts_tdata[63]`` nor netlist ``group_count[0][4..7]``, as in T11
     - PASS, 7 of 7 items, 475 s: 183 of 183 outputs and 12,006 of 12,010
       registers proved, the other four (``flushed_count[3..6]``) with no
       difference in 64 random runs of 20,000 cycles
   * - bench, ``--only lock,design,bench``
     - 12 of 12 runs pass
     - 12 of 12 runs pass (lock fails, see below)

Not checked
-----------

- The ``rtl`` item itself on a layout: T11's database predates this change,
  so a full sign-off run still fails ``rtl`` until the next top layout (a
  clean ``make top`` with its four ECO rounds). The ``tpr_top:rtl`` row stays
  in ``signoff/pending`` until then.
- ``equiv``, ``gatesim``, scan and reset simulations on the new netlist;
  the flop count is unchanged, so the scan chains keep their length.
- The cell count moved by -151 cells (ABC maps the changed logic a little
  differently); the size item stays open either way.
- ``lock`` fails on this branch as on main: ``../shared/lock`` now holds new
  versions of ``signoff/tpr_port.limits.toml`` and ``signoff/tpr_top.limits.toml``
  (planned cells 57,200 and 102,400, die-area goals). That is not this change.
