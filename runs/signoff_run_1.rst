Sign-off run 1: the first routed layout
=======================================

The whole ``signoff run signoff/shiraz_wdb.toml`` ran on a copy of the run 4 results (``-D results=build/snap1``,
6 cores, ``--record``), with the RTL of commit 20caa52 and the constraints and configuration of commit bfaeec8. It
took 37 minutes. The verdict was::

    SIGNOFF FAIL shiraz_wdb (not signed off): 24 passed; failed: slack, clocks, electrical, exceptions;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage (100% of lines and branches), mutants (29 of 30, and 20 of 20 in control
logic), gatesim (24 of 24 on the synthesized and the final netlist), size (48,315 cells), equiv, rtl, structure,
crossings (99 found, 8 of 8 schemes), placement, macros, grid, routing (no violation, 426,643 um of wire), power,
ir, drc (no marker beyond the 16 rules that stock blocks break), lvs, parasitics, corners, sdc, constrained and goals
(32 bytes per cycle and a release latency of 7). The one surviving mutant drives a data SRAM's ``ren_in`` pin high,
which the pin only samples on an edge of its gated read clock, when the correct design drives it high too.

Power in the sustained workload was 117.6 mW at TT, of which 67.0 mW in the SRAMs. That figure still added 3 mW to
each SRAM on top of its Liberty power, as a first value; the workload shows 3.31 mW in each data SRAM and 5.2 mW in
each mask SRAM from Liberty alone, so the addition is now dropped. The static drop, fed over the block's M7 supply
pins with that conservative power, was::

    Worstcase IR drop: 1.30e-02 V
    Percentage drop  : 1.86 %        (VDD; VSS 1.70 %)

Failed items and their causes:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - setup/func/SS
     - -101.5 ps, 675 endpoints
     - a client FIFO head through the steering grant and the fill pop into every fill buffer bit, with 70 ps of
       clock skew against it; the fill buffer was rewritten so that the pop reaches four flops (commit d6dd8f5)
   * - output_hold/func/SS
     - -8.4 ps, lanes 0 and 2
     - the first tree chose each ``wdclk`` inverter before the last legalization moved it
   * - hold/func/FF and hold/shift/FF
     - -3.1 and -2.6 ps, 2 endpoints
     - ``scan_in[0]`` into the first flop of chain 0
   * - setup/shift/SS, TT, FF
     - -2.58 ns
     - the reset pins carried the 3 ns shift budget and the 833 ps crossing bound at once; the shift SDC now times
       them as ordinary inputs
   * - port_skew/func/SS, TT, FF
     - 53.2 ps at SS (41.7 allowed)
     - lane 3 launch flops early on the first tree
   * - clock slew/func/TT
     - 111.8 ps (60 allowed)
     - an ICGx4 driving a lane's 64 launch flops
   * - electrical slew, both modes
     - 43 pins at SS, up to 0.389 ns (0.32 allowed)
     - the SRAM wrapper gates (ICGx1) and high-fanout steering nets
   * - exceptions
     - 2 without a reason, 4 matching no path
     - crossing and reset exceptions of the shift SDC that no shift path uses; removed

The project's own checks on the same layout: the reset check in four states and the scan flush of all nine chains
passed, utilization over the L was 56.2% with 24.5% SLVT, and the clock and lane checks failed (core_clk insertion
447.3 ps, skew 135.9 ps, port registers 44.2 ps from their mean at SS; lanes 0 and 2 outside their window on the hold
side at SS). The reworked clock tree of run 5 addresses the clock rows; its routed layout had not been judged when
this record was written.

Shift constraints re-checked
----------------------------

The shift SDC was corrected twice and the slack check run again on the same layout
(``--only slack -D results=build/snap1``). Timing the reset pins as ordinary shift inputs cleared the setup miss
but opened a hold miss of -51.5 ps at SS from ``core_rst_n`` into its synchronizer, since a pin with a 0 ps
minimum delay meets a clock that arrives 340 ps late. The pins now carry no port budget in shift and keep the
crossing bound, as in the functional mode. With that, every shift item passed but the hold on the two
``scan_in[0]`` endpoints that sign-off run 1 already listed::

    fail hold/shift/FF: -0.002604 ns (at least 0), scan_in[0] to u_channel1/u_release/lane_data[69]$_SDFF_PN0_/SI

The early sign-off on the run 6 placement then passed exceptions (3 of 3, 14 exceptions), constrained and sdc with
this shift SDC, so the exceptions row left the pending list.
