Third whole sign-off run: hold margin for the chip
==================================================

signoff_2 passed with +4.2 ps of hold at FF. Flat timing at the chip reads
hold inside a block a few ps worse than the block's own analysis, so we
raised the ECO stage's hold margin from 3 to 8 ps (commit 924d91f) and ran
``make eco views`` and then ``make signoff SIGNOFF_ARGS=--record`` on that
layout. Nothing before the ECO stage changed. The finish stage ran again
because it shares its settings file with the ECO, and the ECO found the
same slack before its repair as in signoff_2's build.

The ECO stage worked on the flow's own extraction, since sign-off's
parasitics were older than the new finished database::

    eco: before, setup 45.8 ps, hold 2.4 ps, 0 slew and 0 capacitance violations
    [INFO RSZ-0046] Found 15 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 15 hold buffers.
    eco: 50 nets touched, 20 wires taken up
    eco: after, setup 45.8 ps, hold 8.1 ps, on our own extraction

The router cleared its 39 markers in six passes. The sign-off command ended
in::

    SIGNOFF PASS prs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check passed and failed its bad case. runs/signoff.csv holds
the new figures.

=====================  ============  ============
figure                 signoff_2     signoff_3
=====================  ============  ============
hold, FF (sign-off)    +4.2 ps       +6.5 ps
hold, TT               +15.2 ps      +16.3 ps
hold, SS               +27.3 ps      +27.3 ps
setup, SS              +52.8 ps      +52.8 ps
setup, shift SS        +689.7 ps     +689.6 ps
placed cells           105,772       105,786
cell area              17,654.7 um2  17,655.7 um2
worst slew, SS         269 ps        269 ps
IR drop, VDD           1.30%         1.30%
power, virus window    53.32 mW      53.32 mW
=====================  ============  ============

Sign-off read 1.6 ps less hold than the flow's extraction at the worst end,
which is now a scan input in engine 2's head register
(``u_engine[2].u_loop.loop_key[15]`` to ``group_bytes[115]/SI``). Clock
latency, skew, slew and port skew are unchanged from signoff_2, since the
tree was not touched.

The own checks on this layout:

=================================  ==========================================
check                              result
=================================  ==========================================
scan shift, final netlist          8 chains, 256 bits through each
reset, four states, final netlist  no control output unknown in 200 cycles
SLVT share                         13.1%
virus against workload power       26.7 mW against 21.2 mW, 1.259
IR maps at 1.25 times              VDD 1.62%, VSS 1.23%, limit 3%
floorplan and scan targets         25 of 25
=================================  ==========================================

Not run: further DRC draws with ``--seed``. One was started on the signoff_2
layout and stopped after 67 of its 157 windows, to leave the cores to this
run, and its windows were not read.
