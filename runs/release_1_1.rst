release_1_1: the release run of the NO_MATCHES ECO
==================================================

Release 1.1 was built and judged in a clone of the repository whose
``build/`` was a link to an empty folder:

1. The clone was made at commit e8da358, and ``make eco_sources final_files
   views macro_views`` built the 1.0 database from the RTL (stages 1 to
   11_eco) in that empty folder. Those stages did not change afterwards.
2. Sign-off's equivalence check then failed read-data bits of the ECO
   (runs/eco_counter_1.rst), so the clone was moved to ccb8651 and to f430ec3,
   and the same make call redid the ECO's patch, stage 12_eco_counter, GDS
   and views there, as their content stamps asked. The ECO's DEF of that
   build has the same sha256 (99dc1063...) as the working build's at f430ec3.
3. On the working build, ``signoff run signoff/prs_eco.toml --only
   bench,size,placement,power,slack,routing,frozen --record -j 12`` renewed
   runs/signoff.csv (69 minutes). The figures went into commit 80f826c with
   the ECO's goals on the frozen figures. ``make ir_mbist`` on that build gave
   the memory BIST IR drop. ``make ci`` passed from an empty build folder at
   f430ec3 in 22 minutes, at low priority beside those runs.
4. The clone, now at 80f826c and clean, ran ``make signoff
   SIGNOFF_ARGS="--release -j 14"``. Make found every stage up to date and
   ran the sign-off command with the ECO configuration (98 minutes) and the
   own checks (11 minutes). The own checks' simulations of the virus and
   workload had been run in that build before, and were taken as made.

The verdict line::

    SIGNOFF PASS prs: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed and failed its bad case:

=================================  ==========================================
check                              result
=================================  ==========================================
scan shift, ECO netlist            SCAN PASS: 8 chains of 2,911 or 2,912
reset, four states, ECO netlist    no control output unknown in 200 cycles
SLVT share                         13.5% (13,527 of 99,987 cells)
virus against workload power       26.46 mW against 21.04 mW, 1.258
IR maps at 1.25 times              VDD 1.62% (10.19 mV), VSS 1.23%, limit 3%
floorplan and scan targets         passed, placed and final layout
hold buffers by kind               1,429: scan input 58, input port 1,282, clk_cfg register 66, other 23
=================================  ==========================================

Sign-off's figures against release 1.0
--------------------------------------

=============================  ==============  ==============
figure                         release_1_0     release_1_1
=============================  ==============  ==============
setup, func and mbist, SS      +56.0 ps        +55.1 ps
setup, shift, SS               +679.7 ps       +675.1 ps
setup, FF                      +161.6 ps       +161.6 ps
hold, FF                       +6.6 ps         +6.6 ps
hold, SS                       +28.1 ps        +28.1 ps
placed cells                   99,660          99,987
wire length                    1.340 m         1.354 m
power, virus window            53.06 mW        53.09 mW
IR drop, VDD, 1.0 times        1.29%           1.29%
clock latency, SS              301 ps          302 ps
clock skew                     30.5 ps         29.8 ps
port skew                      18.7 ps         18.3 ps
clock slew                     41.4 ps         41.4 ps
DRC markers judged             0 of 157 win.   0 of 157 win.
coverage, lines / branches     99.5% / 95.2%   99.5% / 95.5%
mutants, all / control         93.3% / 95%     93.3% / 95%
frozen (ECO)                   (none)          332 added, 5 removed,
                                               0 moved, 612 nets
=============================  ==============  ==============

The setup at SS moved by 0.9 ps on the transition loop of engine 3, which the
ECO did not change (runs/eco_counter_1.rst). Hold is the same path with the
same slack. The memory BIST IR drop, 1.77% on VDD at 1.25 times, comes from
``make ir_mbist`` on the working build, whose DEF is this build's.

Hand-off
--------

``make handoff`` on that build and commit (80f826c, clean) wrote the 23 files
and the manifest in 3 minutes. The manifest names the release (the NO_MATCHES
counter, stage 12_eco_counter on the 1.0 database's 11_eco), says that the
work tree was clean, that sign-off passed, and that no input of that run
changed since.

Commits after 80f826c change no input of the layout or of sign-off but
one: 63f64c0 drops an unused option from ``scripts/eco_patch.py``, whose patch
came out the same, line for line. A make call after it computes the patch and
the ECO stage again, to the same database.
