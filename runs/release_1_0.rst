release_1_0: the release run
============================

Release 1.0 was built and judged from a clean checkout, with ``build/`` a
link to an empty folder:

1. ``make signoff SIGNOFF_ARGS="--release --record"`` at commit 3821cd7
   built the layout from the RTL, in 16 minutes on four threads, and then
   stopped at once in the sign-off command::

       SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   A release run compares the main figures with runs/signoff.csv, whose
   figures were signoff_3's, and cannot write it itself.
2. ``signoff run signoff/prs.toml --only
   bench,size,placement,power,slack,constrained,exceptions,routing --record``
   on that build renewed the record (95 minutes). Its figures went into
   commit 94a4f5b, which changes runs/signoff.csv alone.
3. On that checkout, now at 94a4f5b and clean, ``make signoff
   SIGNOFF_ARGS="--release -j 14"`` found every stage up to date and ran the
   sign-off command (110 minutes) and the own checks (12 minutes).
4. ``make handoff`` first stopped in its timing model session, on four
   adder outputs that have no net. Commit 0af85a2 mended that script, and
   ``make handoff`` at 0af85a2 on the same build wrote the 23 files and the
   manifest in under 3 minutes. The manifest says the work tree was clean,
   sign-off passed, and no input of that run changed since.

The verdict line::

    SIGNOFF PASS prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed and failed its bad case:

=================================  ==========================================
check                              result
=================================  ==========================================
scan shift, final netlist          SCAN PASS: 8 chains
reset, four states, final netlist  no control output unknown in 200 cycles
SLVT share                         13.5% (13,450 of 99,660 cells)
virus against workload power       26.43 mW against 21.01 mW, 1.258
IR maps at 1.25 times              VDD 1.62% (10.19 mV), VSS 1.23%, limit 3%
floorplan and scan targets         25 of 25, placed and final layout
hold buffers by kind               1,428: scan input 57, input port 1,282,
                                   clk_cfg register 66, other 23
=================================  ==========================================

Figures against the previous whole run
--------------------------------------

Sign-off figures, and the own checks where named:

=============================  ==============  ==============
figure                         signoff_3       release_1_0
=============================  ==============  ==============
setup, func and mbist, SS      +52.8 ps        +56.0 ps
setup, shift, SS               +689.6 ps       +679.7 ps
setup, FF                      +153.6 ps       +161.6 ps
hold, FF                       +6.5 ps         +6.6 ps
hold, SS                       +27.3 ps        +28.1 ps
placed cells                   105,786         99,660
cell area                      17,655.7 um2    17,205.8 um2
wire length                    1.320 m         1.340 m
power, virus window            53.32 mW        53.06 mW
IR drop, VDD, 1.0 times        1.30%           1.29%
clock latency, SS              371 ps          301 ps
clock skew                     42.8 ps         30.5 ps
port skew                      25.9 ps         18.7 ps
clock slew                     44.9 ps         41.4 ps
DRC markers judged             0 of 157 win.   0 of 157 win.
coverage, lines / branches     99.5% / 95.0%   99.5% / 95.2%
mutants, all / control         93.3% / 95%     93.3% / 95%
SLVT share (own)               13.1%           13.5%
virus / workload (own)         1.259           1.258
=============================  ==============  ==============

The tree came out 70 ps shorter at SS, with less skew, once the repeaters
of the old chain links and the dead cells were gone. The reasons behind the
other moves are in hold_1.

Not run
-------

- The release run could not write the record, so the record came from a
  partial run on the same build (step 2), not from the release run itself.
- The DRC deck judged the release run's sample of 157 windows. The two draws
  of drc_seeds_1 ran on the same layout (same DEF sha256) beside the other
  runs. Together they cover about 291 of the 784 windows.
- Capture cycles with test_mode at 1 are not a mode of the constraints and
  were not timed apart from func.
- ``make ci`` was run from an empty build folder at ed54603 (16.6 minutes,
  passed), before the record and hand-off commits, not at 94a4f5b.
