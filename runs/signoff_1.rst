First whole sign-off run
========================

We ran ``signoff run signoff/prs.toml`` on a saved copy of the routed layout
(route_1, pass 3: ``-D synth_dir=build/snap -D layout_dir=build/snap``) and
of its synthesized netlist, so that the flow could go on while the run read
them. It took 64 minutes and ended in SIGNOFF FAIL with 24 checks passed and
five failed. Every mode (func, shift, mbist) met setup and hold at SS, TT and
FF on the command's own extraction with 5% OCV. The figures below are from
that run.

Results
-------

===============================  ===========================================
figure                           value
===============================  ===========================================
setup slack, func and mbist      SS +46.6 ps, TT +131.3 ps, FF +152.6 ps
setup slack, shift               SS +685.9 ps
hold slack, every mode           FF +6.2 ps, TT +16.4 ps, SS +25.4 ps
clock latency, skew, slew        320 ps (SS), 35.3 ps, 51.8 ps (TT, limit 60)
port skew                        18.8 ps
placed cells, cell area          103,749, 17,410 um2
die, core, utilization           75,251 um2, 74,071 um2, 45.2% of the square
router violations                0
IR drop, VDD                     0.57% (3.58 mV) at the run's power
power, virus run                 19.7 mW (whole run, programming included)
bench, coverage, mutants         450 Mpps; lines 99.5%, branches 95.0%;
                                 93.3% of 30, 95% of 20 in control logic
===============================  ===========================================

The IR map script gives 0.71% (VDD, 4.48 mV) and 0.60% (VSS) at 1.25 times
this power, against 3%. That power, however, is the mean over the whole virus
run, including the thousand cycles in which the bench programs the block, so
the steady virus power is higher. The bench now prints its steady window and
the power analysis takes it (see below).

Failures, causes and fixes
--------------------------

``structure``: the three scan lockup latches were not listed::

    fail latch: 3 latches not listed under [[allow]] what = "latch": scan_lockup_0, scan_lockup_1, scan_lockup_2

They are the latches where chains 0 to 2 pass from clk_core flops into the
AXI slave's clk_cfg flops, and are now allowed with that reason.

``crossings``: 94 crossings had no entry: the BIST start and done bits through
their two-flop synchronizers, the BIST fail bits captured behind the
synchronized done, and trst_n into the TAP. Each now has its entry and scheme.
The integration notes now require tms high while trst_n is released.

``drc``: ten markers of the deck's maximum M9 width::

    fail rule/M9.W.5: 10 of 'Max. width of M9 : 2000nm' at (119.00, 141.75) in prs, ...

The grid had one 9 um M9 strap for each net under every bump column. M9 is now
a uniform mesh of 2 um straps, VDD and VSS alternating at 3 um, so every pad
lands on about four straps of its own net (220 VDD and 205 VSS feed points).

``electrical``: one pin over the Liberty slew limit at SS in every mode::

    fail slew/func/SS: 1 pins over; worst rebuffer3236/A 0.3514 ns (at most 0.32)

The flow's own extraction had met it. The ECO stage now repairs slew and
capacitance first and runs whenever sign-off's parasitics show such a
violation.

``record``: runs/signoff.csv did not exist yet. It is written by a whole run
with ``--record``.

After the fixes
---------------

On the rebuilt layout (new grid, same netlist) we ran the failed checks
again, each with its own output folder:

==============================  ====================================
run                             result
==============================  ====================================
``--only structure,crossings``  both pass (7 and 7 items)
``--only drc,electrical,...``   drc (3 of 3), grid (7 of 7) and
                                electrical (19 of 19) pass
==============================  ====================================

``--only power,ir`` on the rebuilt layout, with the power taken over the
bench's steady window of the virus run (1,775 ns): 53.3 mW, of which 26.7 mW
in the macros (the specification's 3.5 and 0.8 mW views) and 26.7 mW in the
standard cells. The IR drop was 1.30% (8.16 mV) at that power, so 1.62% on VDD
and 1.23% on VSS at 1.25 times by the map script (runs/ir_vdd.png,
runs/ir_vss.png), against 3%. The worst VDD drop sits at engine 0's extract
program, next to the notch's top edge, where the bumps over the notch feed the
neighbour and not this block.

Not run again: a whole run on the rebuilt layout. Until one passes, each
check that failed here stays in signoff/pending.
