eco_counter_1: the NO_MATCHES counter as a functional ECO
=========================================================

Release 1.1 adds one read-only counter, NO_MATCHES at 0x0024, which counts
the header vectors taken with out_error NO_MATCH. The RTL change is
eco/rtl.patch: a flop in the output FIFO that sees the ending at the output
handshake, a sixth event flop and counter with its own clock gate in the CSR,
and the decode of 0x0024. The new register takes the free target code 14, so
the codes of the other targets, and the read-data mux behind them, stay as
they were. The bench and model patch is eco/bench.patch. With only the bench
patch applied to the 1.0 RTL, nine of the ten bench runs fail (the tenth,
bist_short, reads no counter):

.. code-block:: text

   run test=axi: BENCH FAIL t=23602690 cycle 21245: read of 0024 across a NO_MATCH
     vector 0 cycles later: response 2 data 00000000, expected OKAY with 00000009 or 0000000a
   run test=resets: BENCH FAIL ... read of 0024: response 2, expected 0

With both patches all ten runs pass, as do coverage and mutants on the
patched RTL (the same three survivors as release 1.0, runs/mutants_1.rst).

The patch
---------

The patched RTL synthesized to 85,964 cells with the 1.0 settings (sign-off's
count), 228 more than 1.0. Synthesis is global, so the new netlist differs from the 1.0
netlist well beyond the change: keyed by structure (cell function and the
keys of its inputs, buffers passed through), 11,436 register inputs of the
two synthesized netlists differ, and 34,339 against the routed 1.0 netlist.

``scripts/eco_patch.py`` therefore compares values. Both netlists are
simulated over the same 65,536 random patterns of the cut points that keep
their names (registers, clock gates, macros, ports). A quarter of the
patterns are uniform, and in the rest every bus holds a small number, so that
a decode of one address is reached together with the conditions around it.
At 8,192 patterns the decode of 0x0024 into ``decoded_error`` was missed. A
register or macro input whose value differs is a changed endpoint. Values that
are almost always 0 or 1 are never matched, after the first copy matched a
read-mux net to an AND tree of the MBIST comparators (fanout 349, -2.3 ns).

=========================================  =========
patch (build/eco/patch/patch.rpt)          count
=========================================  =========
new registers and the new clock gate       35
changed endpoints                          36
read-data bits that keep their 1.0 logic   32
gates copied from the new netlist          138
AND2, AO21 and inverters for those bits    65
cells in all                               238
=========================================  =========

The changed endpoints are ``ack_rdata[31:0]``, ``decoded_target[3:1]`` and
``decoded_error``. For a read-data bit the new value is the old one or a term
of the new counter's bit, so the 1.0 read mux stays and
``AO21(select & bit, old)`` adds the term. The select is one AND2 of a 1.0 net
(``_068403_``, the 1.0 condition for loading read data) and a new decode of
target code 14, and each bit takes the counter's bit of its own index through
an inverter of the flop's QN. The three target bits and the error bit take
the new cones of the address decode.

What failed on the way
----------------------

- Copying the whole fan-in cones of all changed endpoints gave 1,925 cells:
  the resynthesized read mux shares no net with the 1.0 one, so all of it
  came new, and 1,836 gates of the old one were removed as dead. Placed at the mean of what they connect
  to, the new gates crowded the rule store's corner (x 140 to 180 um, y 140 to
  160 um). With 1.0's global-route guides read in, the incremental global
  route left an overflow of 27,584 and the detailed route 48,047 markers.
  Without the guides, and with the new gates on the sites that the removed
  ones left, it routed clean, but setup missed by 571 ps on the counter's
  increment and the read data. Repair before routing then crowded the corner
  again: 325 to 528 markers that the router could not clear.
- Setup repair moves cells along late paths. In one run it moved 12,316
  cells of 1.0. Repair now runs with the 1.0 cells held and locked, without
  cell moves.
- Setup repair aims at the ECO margin of 50 ps. Where a 1.0 path was under it
  the repair went after that path, which it may not change, and stopped. It
  now aims at the lesser of the margin and the 1.0 layout's own slack (52.6
  ps on our extraction, so 50 ps).
- Our own equivalence run on the routed netlist ended inconclusive after 18
  minutes (it found no relation between the registers without a named reset),
  so sign-off's equivalence check is the proof. On the first layout with
  kept read-data bits it failed 7 of 23,374 registers: ``ack_rdata`` bits 5,
  14, 20, 21, 23, 24 and 25. A read of NO_MATCHES reaches only 7 to 16 of the
  65,536 patterns, so several counter bits held the term of one read-data
  bit, and the first in name order was taken. Bit 24 had taken a new cone
  whose nets matched old ones on those few patterns alone. A read-data bit
  now pairs with the counter's bit of its own index, and the small numbers of
  the patterns are moved up by 0 to 56 bits in half of them, so that a
  counter's high bits vary. Six bits still failed: their terms had taken nets
  of the counter's carry logic that matched the inverted bit on those
  patterns. A term now takes the flop's output through its own inverter, and
  sign-off's equivalence check passed (6 of 6 items).

The layout
----------

``flow/eco_counter.tcl`` (stage 12_eco_counter) reads the 1.0 database,
adds the patch, removes the five gates that it leaves dead, and places the new
cells with every 1.0 cell locked: registers beside their siblings
(``counter[4]`` for ``counter[5]``), gates at the mean of what they connect
to or on a site that a removed gate left within 15 um. The new clock gate is
an ICGx3 on ``counter[4]``'s clock leaf, and drives three leaf buffers beside
the three of ``counter[4]``'s gate, each loaded with the twins of that buffer's
flops. The 34 new flops are scan flops, spliced four or five into each chain
after the member nearest to them, which keeps the chains balanced (2,911 or
2,912, one lockup latch). The chain file is ``prs_scan_chains_eco.json``.
Repair before routing sizes and buffers only the new logic, the changed nets
are routed, and after extraction a second round repairs the changed paths
that keep less than the margins. Fillers give way to new cells and come back
under their own names where they still fit.

Figures
-------

Sign-off figures come from the run that renewed runs/signoff.csv on this
layout (bench, size, placement, power, slack, routing and frozen, with
``--record``), our own from the stage's report.

===============================  ============  ============
figure                           release 1.0   ECO
===============================  ============  ============
setup, func and mbist, SS        +56.0 ps      +55.1 ps
setup, func and mbist, TT        +141.9 ps     +141.9 ps
setup, func and mbist, FF        +161.6 ps     +161.6 ps
setup, shift, SS                 +679.7 ps     +675.1 ps
setup, shift, TT / FF            +831.6 /      +828.6 /
                                 +914.4 ps     +912.1 ps
hold, every mode, SS             +28.1 ps      +28.1 ps
hold, every mode, TT             +16.8 ps      +16.8 ps
hold, every mode, FF             +6.6 ps       +6.6 ps
setup / hold, own extraction     +52.6 /       +51.5 /
                                 +8.1 ps       +7.6 ps
synthesized cells                85,736        85,964
placed cells (own report)        99,660        99,987
cell area                        17,205.8 um2  17,242.7 um2
wire length                      1.340 m       1.354 m
power, virus window              53.06 mW      53.09 mW
router markers, antennas         0, 0          0, 0
scan chains                      2,907 or      2,911 or
                                 2,908         2,912
===============================  ============  ============

The worst setup path at SS is still the transition loop of engine 3
(``loop_key[13]`` to ``loop_key[3]``), 0.9 ps lower than in 1.0. The ECO
changed no cell on it; we did not trace which rerouted wire beside it moved
its extraction. The read paths that the ECO changed keep more than the
margin: on our extraction the worst of them, ``rule_read_row[0]`` to
``ack_rdata[13]``, has +55.0 ps. Hold at FF is the same path with the same
slack as in 1.0.

=================  =====  ===========================================
frozen figure      value  goal (signoff/prs_eco.toml)
=================  =====  ===========================================
cells_added        332    at most 479: the patch, 3 leaf buffers, repair
cells_removed      5      at most 138: the gates that the patch copies
cells_resized      0      0
cells_moved        0      0
nets_rerouted      612    at most 636: the patch's 318 nets, twice
=================  =====  ===========================================

The frozen check passed with ports, pins, pin order, outline, placement and
clock tree kept, and the grid's M8, M9, V7 and V8 unchanged (11 of 11
items). Its exceptions are the five removed gates and the 38 new clock
sinks and cells (34 flops, the clock gate, three leaf buffers).

Memory BIST
-----------

MBIST runs at speed and accesses every macro in every cycle, which the virus
does not. ``make ir_mbist`` ran sign-off's power and IR checks on the window
of the bench's mbist run (``-D power_run=test=mbist``, 11,038.4 to 12,468.2
ns, the 1,287 cycles of the March run) and the IR map at 1.25 times:

=====================  ===========  ===========
figure                 virus        memory BIST
=====================  ===========  ===========
power                  53.09 mW     53.71 mW
of it, macros          26.67 mW     38.13 mW
IR drop, VDD, 1.0 x    1.29%        1.41%
VDD at 1.25 x (own)    1.62%        1.77% (11.1 mV)
VSS at 1.25 x (own)    1.23%        1.39% (8.8 mV)
=====================  ===========  ===========

The virus's figures on this layout come from the release run (release_1_1).

Both are within 3%, so the grid needs no change for MBIST. The worst VDD drop
of both sits at engine 0's extract program, beside the notch.

Own checks
----------

On the clean build of commit f430ec3 (the same DEF as here), before its
release run:

=================================  ==========================================
check                              result
=================================  ==========================================
scan shift, ECO netlist            SCAN PASS: 8 chains (2,911 or 2,912)
reset, four states, ECO netlist    no control output unknown in 200 cycles
SLVT share                         13.5% (13,527 cells)
virus against workload power       26.46 mW against 21.04 mW, 1.258
=================================  ==========================================

Each failed its bad case. The gate-level bench runs axi, resets, endings and
random 1 also passed on the ECO netlist in the simulator, from an unknown
start.

Not run here
------------

The whole sign-off command with the ECO configuration, and the IR maps,
floorplan and scan targets and hold buffer count of the own checks, run as
the release run (release_1_1).
