Trial synthesis
===============

We synthesized the full RTL with three and with four engines to settle the
engine count and the planned cell figure, and to find how much SLVT the
transition loop needs. Every run is at the SS corner (0.63 V, 100 C) with
LVT, RVT and SLVT mixed, against ``constraints/prs_func.sdc``, at effort high
and four threads (``make synth-trial``). The figures are synthesis estimates
with ideal clocks and estimated wires. No layout has been run on them yet.

Results
-------

Both builds come from the same RTL snapshot. Area is Liberty area, and the
SRAM area is the macros' own Liberty figure.

=============================  ==============  ==============
Figure                         ENGINES = 4     ENGINES = 3
=============================  ==============  ==============
cells, macros included         85,766          71,698
registers                      23,326          20,716
clock gates (ICGx1)            392             369
SRAM macros                    14              11
standard-cell area (um2)       14,009          11,911
macro area (um2)               15,475          12,365
SLVT share of cells            1.49% (1,276)   1.46% (1,046)
LVT / RVT cells                9,433 / 75,043  7,306 / 63,335
estimated slack at 1111 ps     +1 ps           +4 ps
run time (CPU)                 88 s            85 s
=============================  ==============  ==============

Each engine costs about 14,000 cells, so four engines come to 85,800 cells,
far above the planned 50,000. We keep four engines, because only four
give 450 Mpps and the 14 macros, so this count corrects the planned cell
figure rather than the function. Registers (23,300) are also above the
planned 19,000. They split as the engine loops 9,160, the extract stages
4,790, the order tracker 2,370, the rule store 2,240, the head buffers'
control 1,840 and the input stage 1,320.

The standard-cell area of 14,000 um2 is 40% over the 10,000 um2 that set
the outline. At 53% over the L with the macros' LEF footprint (15,900 um2),
the side S comes to about 275 um instead of 255 um, before scan flops and
repair buffers, which will add more.

Worst paths
-----------

With four engines the latest paths are the transition loop, key to key,
which synthesis builds to 950 ps so that 100 ps stay in hand for layout
(``LOOP_MARGIN``):

::

   Path from u_engine[1].u_loop.loop_key[1]$_DFFE_PP_/QN to u_engine[1].u_loop.loop_key[6]$_DFFE_PP_/D:
     starts at 0.000, arrives at 949.710, is needed at 950.274, slack 0.564
   Path from u_engine[1].u_loop.current$_SDFFE_PP0P_/QN to u_engine[1].u_loop.loop_key[9]$_DFFE_PP_/D:
     starts at 83.071, arrives at 948.397, is needed at 950.224, slack 1.827
   Path from rst_core_n to out_valid: starts at 105.505, arrives at 197.270, is needed at 205.596, slack 8.327

Three engines show the same loop paths at 938 to 946 ps. The reset
feed-through to out_valid is next in both. Synthesis charges it the clock
tree's depth at both ports, which sign-off does not, because its budgets
count from the mean arrival at the registers.

``report_results`` also prints a worst slack near -280 ps for both builds.
That figure takes wires by fan-out alone and counts no repair buffers on the
160 nets that drive 64 or more register pins, so it is not the one to judge.

SLVT and the loop margin
------------------------

We swept the leakage price of SLVT (``SLVT_LEAK_PRICE``) and the loop margin
with four engines, on the RTL of a few minutes earlier (23,341 registers).

============  ===========  ======  ==========  ======================
leak price    loop margin  cells   SLVT share  estimate at 1111 ps
============  ===========  ======  ==========  ======================
0.04 (tool)   0            83,465  4.84%       met, 6 ps to spare
0.3           0            85,254  1.02%       met, 0 ps
1.0           0            86,316  0.24%       met, 3 ps
0.04 (tool)   100 ps       85,565  6.37%       met, 1 ps
0.3           100 ps       87,071  1.49%       met, 0 ps
0.3           150 ps       95,737  1.77%       met, 4 ps
============  ===========  ======  ==========  ======================

Without a margin even mostly LVT meets the estimate, with the loop at
1,040 ps against 1,050 ps, but placement is expected to add wire on the
comparators' fan-out, and we would rather start layout with room. A margin
of 100 ps costs 2% in cells, while 150 ps costs 12%, so we took 100 ps. At
the tool's own price SLVT spreads to 6.4% of the cells for no better
estimate. A price of 0.3 holds it at 1.5%, far under the 32% cap, and leaves
the layout's repair free to add SLVT where it finds a late path.

Equivalence
-----------

The equivalence check proved the four-engine netlist equal to the RTL in
100 s (``EQUIVALENT (exit 0)``, mode replace, all three clocks, ``scan_en``
held at 0, both sides without ``scan_out``). The reference's findings name
one x constant in ``prs``, and the proof also holds under ``golden_x: free``,
which is the job's default.

What is open
------------

- These are synthesis estimates. Slack, SLVT share and cell count after
  scan insertion, the clock tree and repair are for the layout runs.
- The RTL was still changing while we ran: 15 registers went between the
  sweep and the trial. The trial pair is from one snapshot.
- Hold is not timed in synthesis. The functional STA of this netlist with
  ideal clocks shows input paths such as ``u_in_stage.beat_data`` 20 ps short
  of hold, which the layout's port buffers and hold repair must cover.
