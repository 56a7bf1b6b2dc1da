Runs
====

One line for each run that decided something. Its record beside this file
gives the paths and the reasons. Times are in ps. Up to placement the figures
are estimates at SS, from the clock tree on they cover SS and FF, and on a
routed stage they come from extracted wires unless sign-off is named.
Overflow counts global-route edges over the capacity kept back for the
detailed router, and over the real capacity after the slash. Area is cells,
taps and macros unless noted.

=================  ================  ==========  =====  ==========  ==========  =====  =================
record             stage reached     WNS         TNS    hold WNS    overflow    DRC    area (um2)
=================  ================  ==========  =====  ==========  ==========  =====  =================
synthesis          synthesis         +1          0      not timed   none        none   14,009 (cells)
place_1            6 place           +81.5       0      not timed   none        none   57.5% of the L
clock_tree_1       7 clock tree      -2.6        -2.6   +10.0       none        none   33,220
route_1, pass 1    10 finish         +58.0       0      +1.0        168 / 0     0      not recorded
                                     sign-off           sign-off
route_1, pass 2    11 ECO            +29.7       0      +4.7        2,551 / 0   0      33,539
                                     +46.0              +4.9
                                     sign-off           sign-off
eco_1              11 ECO, test      +40.0       0      +8.2        2,551 / 0   0      33,540
route_1, pass 3    11 ECO            +25.9       0      +5.5        2,445 / 0   0      33,512
signoff_1          whole sign-off    +46.6       0      +6.2        2,445 / 0   10     33,322
                   on pass 3, DRC    sign-off           sign-off
                   all M9 width
signoff_1, fixes   11 ECO, new M9;   +45.8       0      +3.9        not read    0      not recorded
                   DRC by sign-off
signoff_2          whole sign-off,   +52.8       0      +4.2        2,919 / 0   0      33,567
                   from an empty     sign-off           sign-off
                   build; PASS
signoff_3          11 ECO with 8 ps  +52.8       0      +6.5        2,919 / 0   0      33,568
                   of hold, whole    sign-off           sign-off
                   sign-off; PASS
hold_1             11 ECO, chains    +52.6       0      +8.1        3,414 / 0   0      33,118
                   cut after the
                   tree
mutants_1          bench,            not timed   none   not timed   none        none   none
                   coverage and
                   mutants only
drc_seeds_1        DRC, seeds 5      not timed   none   not timed   not read    0      not recorded
                   and 6, on the
                   final layout
release_1_0        whole release     +56.0       0      +6.6        3,414 / 0   0      33,118
                   run from an       sign-off           sign-off
                   empty build;
                   PASS
eco_counter_1      12 ECO counter    +51.5       0      +7.6        0 on the    0      33,155
                   on 11_eco; the    +55.1              +6.6        changed
                   record renewed    sign-off           sign-off    nets
release_1_1        whole release     +55.1       0      +6.6        0 on the    0      33,155
                   run of the ECO    sign-off           sign-off    changed
                   from an empty                                    nets
                   build; PASS
power_1            12 recovery on    +50.0       0      +8.1        3,187 / 0   0      33,007
                   the new layout;   +47.5              +4.6
                   record renewed    sign-off           sign-off
release_1_2        whole release     +47.5       0      +4.6        3,187 / 0   0      33,007
                   run from an       sign-off           sign-off
                   empty build;
                   FAIL (electrical,
                   goals)
release_1_2_1      whole release     +49.9       0      +6.2        2,764 / 0   0      33,055
                   run from an       sign-off           sign-off
                   empty build,
                   slew and hold
                   fixed; FAIL
                   (goals)
release_1_3        whole release     +52.0       0      +5.6        2,447 / 0   0      33,070
                   run of the mended sign-off           sign-off
                   RTL at 7d14f0d
                   beside the
                   record; FAIL
                   (goals, record)
release_1_3,       whole release     +52.0       0      +5.6        2,447 / 0   0      33,070
second run         run at 739d45e    sign-off           sign-off
                   with the renewed
                   record; FAIL
                   (goals)
=================  ================  ==========  =====  ==========  ==========  =====  =================
