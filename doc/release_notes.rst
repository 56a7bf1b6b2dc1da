Release notes
=============

prs 1.0
-------

Release 1.0 is the ``prs`` parser block as tagged ``v1.0``. Its layout was
built from a clean checkout and an empty build folder at commit 3821cd7, and
the sign-off command's release run on it at commit 94a4f5b, under which no
item may stand open, ended in SIGNOFF PASS with every own check passing (run
release_1_0). ``make handoff`` then built the files that chip integration
takes, at commit 0af85a2, which mended the hand-off's timing model script.
The commits after 3821cd7 change no input of the layout or of sign-off.

Contents
~~~~~~~~

- RTL of the block in rtl/, with the SRAM, clock gate and synchronizer
  wrappers, and the SRAM simulation models in sim/.
- The self-checking testbench and its ten runs, the scan shift and
  four-state reset benches (tb/), and the reference model (model/).
- Constraints of the func, shift and mbist modes (constraints/).
- Synthesis, floorplan, power grid, scan, placement, clock tree, routing,
  finish and ECO scripts with their settings by stage (flow/, tools/).
- The sign-off configuration with the locked limits (signoff/), the
  project's own checks (scripts/) and their bad cases (tests/cases/).
- The specification, the interface document, the integration notes and the
  design review (doc/), and the run records (runs/).

Hand-off files
~~~~~~~~~~~~~~

``make handoff`` writes them into build/handoff/. The manifest gives each
file's size and sha256 and the commit. The integration notes describe each
file and what the chip must do with it.

.. list-table:: Hand-off of release_1_0, built at commit 0af85a2
   :header-rows: 1

   * - file
     - bytes
     - contents
   * - prs.gds
     - 220,397,292
     - routed layout with cells and fill
   * - prs.lef
     - 6,974,186
     - abstract, obstructions over the L
   * - prs.v
     - 14,750,208
     - netlist without fill and taps
   * - lib/prs_func_SS.lib, _TT, _FF
     - 3.3 to 3.4 MB each
     - timing models of func and mbist
   * - lib/prs_shift_SS.lib, _FF
     - 3.3 to 3.4 MB each
     - timing models of shift
   * - spef/prs_SS.spef, _TT, _FF
     - 261 MB each
     - sign-off's parasitics (one set of RC rules)
   * - sdc/prs_func.sdc, _shift, _mbist
     - 0.6 to 3.5 MB
     - flat constraints of each mode
   * - power/prs_virus_activity.tcl, prs_virus_window.txt
     - 30 MB
     - virus activity, window 6,545.5 to 8,320.8 ns
   * - ir/VDD_ir_map.png, VSS_ir_map.png, VDD_ir_drop.csv, VSS_ir_drop.csv, ir_map.txt
     - 0.5 MB
     - IR maps at 1.25 times the virus power
   * - timing_summary.txt
     - 23,706
     - WNS, TNS and ten worst paths, every mode and corner
   * - scan_chains.txt
     - 660
     - chains, lengths, lockups and ports
   * - manifest.txt
     - 2,850
     - sizes, sha256 and commit

Changes since signoff_3
~~~~~~~~~~~~~~~~~~~~~~~

- The clock tree stage cuts the scan chains again in clock-leaf order, every
  hold repair pads only the ends that miss, and the cells that repair left
  driving nothing are removed. Hold buffers fell from 6,760 to 1,428 and
  placed cells from 105,786 to 99,660 (runs/hold_1.rst).
- The ECO aims setup 50 ps into the clear. Setup at SS is +56.0 ps and hold
  at FF +6.6 ps, against +52.8 and +6.5 ps in signoff_3.
- The limits carry the outline fixed at RTL freeze as a goal, a die area of
  at most 75,252 um2.
- ``make handoff`` builds the hand-off, with an abstract cut back to the L.
- The bench cuts a passed AXI write by a cfg reset 0, 1 and 2 cycles after
  its handshake.
- The equivalence target is ``make equivalence``.

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAM macros have a typical-only timing view, so the paths through
  them are estimates. Macro power rests on views scaled to the
  specification's 3.5 and 0.8 mW, so the power and IR figures are estimates
  too.
- The DRC deck judged a sample of the die. The release run and two more
  draws covered about 291 of its 784 windows, with no marker
  (runs/drc_seeds_1.rst).
- Three mutants survive. Each changes a register but no port
  (runs/mutants_1.rst).
- The input ports carry 1,282 hold buffers against their 0 ps outside
  minimum (runs/hold_1.rst).
- The block has about 86,000 synthesized cells where the specification's
  planning estimate was about 50,000, because four engines are kept for the
  14 macros and 450 Mpps.
- One set of RC rules serves the slow and the fast corner, the activity for
  power has no glitches, and equivalence was proved with scan_en and
  test_mode at 0.
- The abstract's size is the bounding box. Its obstructions leave the notch
  free.
- OpenSTA with the kit's Liberty passes no clock through a clock gate held
  open, so shift must be timed with a clock gate model that does
  (integration notes, section Hand-off files).
