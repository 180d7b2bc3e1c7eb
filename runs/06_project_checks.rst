==========================================================
Run 06: project checks on the current layouts
==========================================================

1. Run
======

The project checks were run on the three layouts that existed: the base and
the final drop in ``build/``, whose last stage is the clock tree, and a
routed base in the routing work folder, which was copied aside first because
it was being rewritten. The base and the final drop have no routed database
(their global routes overflowed in run 05), so the checks that need the last
netlist ran on one written from ``4_cts.odb`` (``CHECK_STAGE=4_cts``). The
results are listed in the following table.

==============  ==============================  ==============================  ==============================
Check           hwc (4_cts)                     hwc_dict (4_cts)                hwc routed (6_final)
==============  ==============================  ==============================  ==============================
equiv           not run, see section 2          not run, see section 2          FAIL, not equivalent (579 s)
flow-gate       FAIL, no routed database        FAIL, no routed database        FAIL on setup, drc and slack (20 s)
scan-sim        PASS, 16 of 16 chains (6 s)     PASS, 16 of 16 chains (4 s)     PASS, 16 of 16 chains (4 s)
xcheck          PASS, 13 outputs (0.7 s)        PASS, 13 outputs (0.8 s)        RTL only
slvt            PASS, 1.3%, utilization 41.1%   PASS, 1.9%, utilization 42.3%   SLVT 1.5%, FAIL, no verdict
clock-report    PASS                            PASS                            PASS
==============  ==============================  ==============================  ==============================

Every fault case was rejected, as the following table lists.

================  ================================================  ==========
Fault target      Result                                            Time
================  ================================================  ==========
equiv-fault       bank 0 write enable tied low, unequal             587 s
flow-gate-fault   sdc, macro, supply, unrouted and drc all FAIL     21 s
scan-sim-fault    chain 5 FAIL, 38 of 64 bits right                 4 s
xcheck-fault      ``ahb_hreadyout`` unknown at every checked cycle  0.7 s
slvt-fault        FAIL, 33.3% of cells                              0.1 s
clock-report      FAIL, 23 macro rows and no hold buffer line       0.1 s
================  ================================================  ==========

2. Equivalence
==============

The routed base was found not equivalent to the RTL of the work tree. The
first difference was at ``u_spill_fill.u_read_stage.g_macro[0].u_sram.u_macro``
pin ``wd_in[255]``, and 4,642 registers had no partner. The netlist is older
than the RTL it was held against. Run 05's placement came from a synthesis
at 18:31, and eleven RTL files have changed since in ways that were never
committed. The synthesis stamp of ``build/hwc`` names RTL hashes that match
no version in the history either, so neither current layout can be proven
against any RTL that still exists.

To show that the check itself holds, the RTL of the work tree was copied
aside, both levels were synthesized again from the copy with the inner
stages kept, and each netlist was held to a reference from the same copy.
The results are listed in the following table. The CTS netlists of
``build/`` were not run, because they would only show the same drift.

==============================  =====================================  ===========  =========
Netlist                         Job                                    Result       Time
==============================  =====================================  ===========  =========
routed base, work tree RTL      hints from a later synthesis           unequal      579 s
base, copied RTL                hints of the same synthesis            equivalent   55 s
final drop, copied RTL          hints of the same synthesis            equivalent   78 s
base, copied RTL                same, rst_n and hresetn named          equivalent   82 s
base, ``irq_status[0]`` D low   hints of the same synthesis            no answer    596 s
base, ``ahb_hrdata[0]`` D low   hints of the same synthesis            no answer    592 s
base, bank 0 ``we_in`` low      hints of the same synthesis            unequal      540 s
base, bank 0 ``we_in`` low      same, rst_n and hresetn named          no answer    598 s
==============================  =====================================  ===========  =========

A proof is fast when the hints come from the synthesis of the netlist, while
a fault costs most of the 600 s budget. The tied write enable was found to
differ only in the 1,018th cycle of the trace. The fault case is that write
enable, and ``equiv-fault`` accepts a difference or no answer, since both
fail the check. The job names no reset, because naming one lost the fault.

The fix is in the flow, not in the check: synthesis should keep a copy of
the RTL it read beside its netlist, so that the check can take it as
``EQUIV_RTL``, and the hints of the same run as ``EQUIV_STAGES``.

3. Flow gate on the routed base
===============================

The gate reported the following on the routed base.

::

   FAIL setup     constraint gaps: 44
        Warning: There are 2 input ports missing set_input_delay.
        Warning: There are 42 unconstrained endpoints.
   PASS macro     illegal macros or placement faults: 0
   PASS supply    unconnected supply pins: 0
   PASS unrouted  unrouted nets: 0
   FAIL drc       router DRC markers: 26
   FAIL slack     negative slack (setup -302.06 ps, hold 1.48 ps): 1

The two inputs without input delay are ``rst_n`` and ``hresetn``. The 42
unconstrained endpoints are inputs that reach no register, among them
``lane_rd_offset`` bits 0 to 3 of each lane, ``axi_bid``, ``axi_rid``,
``axi_rlast`` and ``ahb_htrans[0]``. The 26 markers are the metal spacing
faults at the macro pins on M4 that run 05 describes. None of these is in
``signoff/pending``.

4. Clocks
=========

The clock reports of the latest stage gave the figures in the following
table at the slow corner. Skew is the spread of register clock arrivals, and
port offset is the worst distance of a port register from the mean.

==============  ==========  ===========  ==========  ================  ============
Layout          Clock       Insertion    Skew (ps)   Port offset (ps)  Hold buffers
                            mean (ps)
==============  ==========  ===========  ==========  ================  ============
hwc             clk         348.1        51.6        32.1              3,059
hwc             hclk        139.3        1.0         0.5
hwc_dict        clk         346.8        33.4        18.4              4,479
hwc_dict        hclk        151.1        1.2         0.4
hwc routed      clk         373.0        64.7        38.6              7,703
hwc routed      hclk        179.4        1.9         1.0
==============  ==========  ===========  ==========  ================  ============

5. Unchecked
============

The routed base has no floorplan check log in its folder, so its
utilization verdict is missing and ``slvt`` fails there. The reset
simulation runs on RTL only. The equivalence of the final drop was not run
on any layout, and no routed final drop exists.
