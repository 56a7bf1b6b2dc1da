Integration notes for the prs parser block
==========================================

``prs`` is one flat ASAP7 block, an L inside a 274.32 um square whose
south-east quadrant is left to the chip. The datapath runs on clk_core at
900 MHz, the AXI4-Lite slave on clk_cfg at half that rate and the test access
port on tck. The chip gives the block its clocks, one reset per domain and
its supply from the bump array, and for test the tester clock, the scan
controls and the TAP. Port formats and registers are in the interface
document, and the reasons behind the floorplan and the clocking in the
specification.

The measured figures in these notes come from the layout of release 1.3
(run release_1_3) where they name it, and from release_1_0 for the pins,
which every release since has kept.

Outline and pins
----------------

The bounding box is 274.32 um square (75,251 um2) with its origin at the
lower-left corner. The block occupies the L of three quarters of it
(56,439 um2), and the notch is the quadrant from (137.16, 0) to
(274.32, 137.16) um.

Pins are grouped by interface on a fixed range of one edge and spread evenly
over it in bus order. Pins on the north and south edges are on M5, those on
the west and east edges on M4. Each port has a BUFx4 next to its pin.

.. list-table:: Pins of the release_1_0 layout
   :header-rows: 1

   * - ports
     - pins
     - edge
     - range along the edge (um)
     - layer
   * - clk_core, clk_cfg, rst_core_n
     - 3
     - north
     - 2.74 to 12.34 from the west end
     - M5
   * - head input (in_*, in_ready included)
     - 533
     - north
     - 15.09 to 192.02 from the west end
     - M5
   * - header vector (out_*, out_ready included)
     - 550
     - west
     - 68.58 to 256.49 from the south end
     - M4
   * - AXI4-Lite (cfg_*) and rst_cfg_n
     - 115
     - south, under the west leg
     - 13.72 to 123.44 from the west end
     - M5
   * - tck, tms, tdi, tdo, trst_n, scan_en, test_mode, scan_in[7:0],
       scan_out[7:0]
     - 23
     - east, beside the north leg
     - 141.27 to 157.73 from the south end
     - M4

That makes 1,224 signal pins. The test pins sit just above the notch, since
the east edge of the north leg starts at 137.16 um. Signals are routed on M2
to M7 and the power grid uses M1, M2 and M5 to M9, so the abstract obstructs
all metal layers over the block and the chip routes nothing across it.

The notch
---------

The notch is chip area. The specification plans the ingress buffer's
free-list logic there, and the block keeps out of it completely:

- a hard placement blockage covers the quadrant, and it holds no rows,
- routing obstructions on M1 to M9 and the pad layer cover it up to
  137.025 um, half a row below its top edge,
- no power grid, cell or wire of the block lies in it.

The obstructions stop short because the M1 and M2 rails of the block's row
just above the notch lie on its top edge. Shapes that the chip puts in the
notch must keep the usual spacing from those rails. The bumps over the notch
feed the neighbour, and the block takes no supply from them.

The abstract LEF gives the bounding box as its size, since the kit's
technology file defines no overlap layer for a rectilinear outline. Its
obstructions cover the L alone, up to 137.025 um over the notch, so a chip
tool sees the notch as free on every layer.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func and mbist
     - shift
     - insertion at SS, TT, FF (release_1_0)
   * - clk_core
     - 900 MHz (1.111 ns) from the chip's core clock tree
     - tester clock, up to 100 MHz
     - 301, 227, 187 ps
   * - clk_cfg
     - clk_core divided by 2 outside the block, rising edges aligned
     - equal to clk_core, the chip's divider bypassed
     - 298, 223, 179 ps
   * - tck
     - up to 50 MHz, asynchronous to both
     - as in func
     - 98, 70, 54 ps

The insertion figures are the mean clock arrival at the block's port
registers as the sign-off clock check reported them, and the timing models
carry them. Inside the block clk_cfg is balanced to clk_core within 8 ps at
all three corners. The spread at the clk_core port registers was 18.7 ps at
SS in release_1_0.

The constraints define clk_cfg as clk_core divided by 2, and paths between
the two domains are timed flop to flop without synchronizers. The arrival at
the clk_cfg pin may therefore differ from clk_core's by at most 20 ps either
way, at each corner. The block's constraints add those 20 ps to the setup
and hold uncertainty between the two clocks.

In shift the chip must bypass its divider, so that clk_cfg is the tester
clock itself. With a divided clk_cfg, the clk_cfg flops behind the lockup
latch of chain 7 would take every other bit only.

Hold inside the block kept at least 6.6 ps at FF in release_1_0, for the few
ps that flat timing at the chip reads worse than the block alone. The chip's
tree should meet the block's clock pins so that the ports between the block
and its neighbours keep their budgets (section Port timing).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - kind
     - the chip provides
   * - rst_core_n
     - clk_core
     - synchronous, active low
     - the output of its reset synchronizer on clk_core, low for at least
       one cycle with the clock running
   * - rst_cfg_n
     - clk_cfg
     - synchronous, active low
     - the output of its reset synchronizer on clk_cfg, low for at least one
       cycle with the clock running
   * - trst_n
     - none
     - asynchronous, active low
     - a release with tms held high

rst_core_n and rst_cfg_n may be asserted alone or together, and neither needs
a sequence against the other. Software must wait four clk_cfg cycles after
the release of rst_core_n before its first access, because an earlier access
gets SLVERR or is served (interface document, section Resets). rst_core_n
also gates in_ready and out_valid through one AND gate, so it has a timed
path to both outputs. The extract programs are SRAM and are not reset, so
software writes all words that a valid row can select.

trst_n resets only the TAP. tms must be high while trst_n is released, so
that the TAP stays in Test-Logic-Reset whichever tck edge first sees the
release. A chip that does not use the TAP can hold trst_n low.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside the block
   * - in_* inputs, in_ready
     - clk_core
     - 500 ps of the 1,111 ps period
   * - out_* outputs, out_ready
     - clk_core
     - 555 ps
   * - cfg_*
     - clk_cfg
     - 1,000 ps of the 2,222 ps period
   * - rst_core_n
     - clk_core
     - 280 ps
   * - rst_cfg_n
     - clk_cfg
     - 560 ps
   * - tms, tdi
     - tck, falling edge
     - 4 ns
   * - tdo
     - tck, rising edge
     - 4 ns
   * - scan_in, scan_out
     - clk_core
     - 4 ns of the 10 ns tester cycle in shift, 500 ps in func and mbist
   * - scan_en, test_mode
     - none
     - constant in each mode, changed a whole tester cycle before use
   * - trst_n
     - none
     - untimed outside, and inside the release reaches all TAP flops within
       5 ns

Budgets count from the mean clock arrival at the block's registers. The
minimum delay outside is 0 ps on all ports. Inputs are assumed driven by a
BUFx2, and outputs see 10 fF at the block's edge.

.. list-table:: Worst slack of release 1.3 (ps)
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, func and mbist
     - +52.0
     - +147.4
     - +167.6
   * - setup, shift
     - +778.2
     - +887.9
     - +951.9
   * - hold, all modes
     - +24.2
     - +16.4
     - +5.6

The worst setup path at SS is the transition loop inside engine 3
(loop_key[13] to loop_key[1]). At TT and FF it is the feed-through from
rst_core_n to out_valid. The worst hold at FF is the scan link from the
order tracker into the output register (out_data[257]), which counts in
every mode because the flop's scan input keeps its hold check.

Power
-----

The block is fed from the chip's bump array at 50 um pitch, VDD and VSS
alternating in a checkerboard. The first bump centre is a VDD bump at
(25, 25) um from the block's lower-left corner, and the others follow at
50 um in x and y. The M9 mesh is aligned to that grid, so the block must be
placed unmirrored with its origin on it. A mirrored or shifted block puts its
straps off the pads.

.. list-table:: Bumps over the bounding box, by centre (um)
   :header-rows: 1
   :stub-columns: 1

   * - y / x
     - 25
     - 75
     - 125
     - 175
     - 225
   * - 225
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 175
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 125
     - VDD
     - VSS
     - VDD
     - (VSS)
     - (VDD)
   * - 75
     - VSS
     - VDD
     - VSS
     - (VDD)
     - (VSS)
   * - 25
     - VDD
     - VSS
     - VDD
     - (VSS)
     - (VDD)

Bumps in parentheses lie over the notch and feed the neighbour. The block
takes its supply from the other 19, ten VDD and nine VSS. Each bump lands on
a pad about 25 um across, and the feed points are the M9 straps of the pad's
net under it. The M9 straps are 2 um wide and alternate between VDD and VSS
at 3 um, so a pad covers about four straps of its own net. The analysis fed
the grid at five points along each of those strap segments, 220 points for
VDD and 205 for VSS.

The block's share of the chip's IR budget is 3% of the supply on each rail at
1.25 times the power-virus power, measured from ideal supplies at the feed
points. Static drop scales with current, so the share is 2.4% at the virus
power itself. The chip's network up to the bumps takes the rest of the chip's
budget.

.. list-table:: Static IR drop of release 1.3
   :header-rows: 1

   * - power
     - VDD
     - VSS
     - limit
   * - virus power, 51.0 mW
     - 1.27% (7.99 mV)
     - 1.00% (6.33 mV)
     - 2.4%
   * - 1.25 times the virus power
     - 1.59% (9.99 mV)
     - 1.26% (7.91 mV)
     - 3%
   * - memory BIST, 52.3 mW
     - 1.40% (8.83 mV)
     - 1.11% (7.01 mV)
     - 2.4%
   * - 1.25 times the memory BIST power
     - 1.75% (11.04 mV)
     - 1.39% (8.76 mV)
     - 3%

The first row of each run is the sign-off IR check, and the second comes
from the IR maps. The worst VDD drop sits at engine 0's extract program,
next to the notch's top edge, where the nearest bumps feed the neighbour.
The virus power is the mean over the bench's steady window, and 26.6 mW of
it is the macros' power from views scaled to the specification's 3.5 and
0.8 mW. The standard cells drew 24.34 mW under the virus and 19.40 mW
under the sustained workload (own check, run release_1_3), against 26.5
and 21.0 mW in release 1.1. Memory BIST runs at speed and accesses every
macro in every cycle, where the virus leaves some port cycles free: its
macros draw 38.1 of its 52.3 mW (``make ir_mbist``, over the 1,287 cycles
from the one after the last vector's handshake to in_ready rising), and its
worst VDD drop sits at engine 0's extract program too. Release 1.3 has no
hand-off (release notes), so the files that the chip holds are still those
of release 1.1, whose figures the release notes give.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - scan_en, test_mode
     - what the chip must do
   * - func
     - clk_core 900 MHz, clk_cfg divided by 2, tck up to 50 MHz
     - 0, 0
     - Release the resets, program the block over AXI4-Lite and run
       traffic. Keep the TAP idle or trst_n low.
   * - shift
     - tester clock up to 100 MHz on clk_core, clk_cfg equal to it
     - 1, 1
     - Bypass the clock divider, keep the scan_in and scan_out paths outside
       the block within 4 ns, and shift 2,908 cycles per load.
   * - mbist
     - as func
     - 0, 0
     - Start the run through the TAP, keep taking header vectors until the
       block has drained, poll for done, then rewrite the extract programs.

Capture cycles (scan_en at 0, test_mode at 1) are not a mode of their own in
the constraints and were not timed apart from func.

Scan
----

All flops except the TAP's are scan flops, on eight chains of balanced
length from scan_in[i] to scan_out[i]. The chains follow the clock leaves,
so that neighbours share a leaf, and the clk_cfg flops come last in chain 7,
behind one lockup latch.

.. list-table:: Scan chains of release 1.3
   :header-rows: 1

   * - chains
     - flops each
     - clocks
     - lockup latches
     - data at scan_out
   * - 0
     - 2,913
     - clk_core
     - none
     - inverted
   * - 1 to 6
     - 2,912
     - clk_core
     - none
     - as shifted in
   * - 7
     - 2,912
     - clk_core, then clk_cfg
     - one (scan_lockup_7)
     - as shifted in

That is 23,297 scan flops, 34 more than in release 1.0 for the NO_MATCHES
counter and three more for the mends of release 1.3. The scan shift check on the
final netlist of release 1.3 passed 256 bits through each chain with these
lengths and inversions. The chain list in the hand-off gives the order of the
flops in each chain. scan_en and test_mode must be 0 in operation and during
memory BIST, and test_mode holds the clock gates open.

Test access port
----------------

The TAP follows the IEEE 1149.1 state machine on tck and resets on trst_n. It
serves identification and memory BIST only and has no boundary-scan
register, so EXTEST and SAMPLE/PRELOAD are not implemented and select
BYPASS. tdo changes on the falling edge of tck and is 0, not released,
outside Shift-IR and Shift-DR. A chip that shares tdo with other TAPs must
select it outside the block.

The instruction register has 4 bits, captures 0001 and holds IDCODE after
trst_n or Test-Logic-Reset. Registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - bits
     - captures
   * - 0001
     - IDCODE
     - identification
     - 32
     - 0x0A510001
   * - 1000
     - MBIST_START
     - BIST start request
     - 1
     - the present request. Update-DR sets the request to the shifted bit.
   * - 1001
     - MBIST_STATUS
     - BIST status
     - 3 x ENGINES + 4 (16 with four engines)
     - [0] done, [1] any macro failed, then one fail bit per macro, all zero
       while done is 0
   * - 1111 and all others
     - BYPASS
     - bypass
     - 1
     - 0

The IDCODE value decodes as version 0, part number 0xA510 and manufacturer
code 0. The fail bits are in macro order: the low and high head SRAMs of each
engine, the extract program of each engine, then the low and high output FIFO
SRAMs. With four engines, bits 2 to 9 are the head SRAMs (engine 0 low at
bit 2), bits 10 to 13 the extract programs and bits 14 and 15 the output
FIFO.

Memory BIST
-----------

A run tests all 14 macros at once with March C- at 900 MHz, first with solid
words and then with alternating bits. The chip runs it through the TAP:

1. With trst_n high, load MBIST_START and shift a 1 through Update-DR. A
   rising edge of the request starts a run, so after an earlier run shift a 0
   first.
2. The block drains. in_ready drops at the next head boundary and the heads
   in flight are parsed and delivered, so the chip must keep taking header
   vectors. The run then starts, with in_ready and out_valid low, and extract
   program accesses over AXI4-Lite get SLVERR until it ends.
3. Load MBIST_STATUS and repeat Capture-DR and Shift-DR until bit 0 (done)
   reads 1. done reaches tck through a two-flop synchronizer.
4. Read bit 1 and the fail bits from the same capture.
5. Rewrite the extract programs over AXI4-Lite and clear
   STATUS.PROGRAMS_LOST by writing 1. Rules and start entries are flops and
   are kept.

trst_n does not stop a run. rst_core_n stops it and clears done and the fail
bits.

The length of a run in clk_core cycles is given in the interface document
(section Memory BIST), about 1.43 us at 900 MHz. It follows from the
sequencer. March C- has six elements with one, two, two, two, two and one
operation per word, so ten operations on each of 64 words take 640 cycles
per background and 1,280 for both. The sequencer adds a few cycles to leave
the drain and to collect the last reads into the fail bits. The drain before
the run depends on the traffic and on out_ready, and the TAP accesses add
their own tck cycles.

Hand-off files
--------------

``make handoff`` writes the hand-off into build/handoff/, with a manifest
(manifest.txt) that gives each file's size and sha256 and the commit it was
built from. It refuses to start while a flow stage is out of date with its
sources or the last sign-off run did not pass.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - prs.gds
     - the routed layout with the cells and fill merged
   * - prs.lef
     - abstract: outline, signal pins, VDD and VSS on the grid, obstructions
       over the L
   * - prs.v
     - final netlist without the cells that have no signal pin (fill, taps)
   * - lib/prs_func_SS.lib, _TT, _FF
     - timing models of func (and mbist) at each corner
   * - lib/prs_shift_SS.lib, _FF
     - timing models of shift
   * - spef/prs_SS.spef, _TT, _FF
     - sign-off's parasitics, one file per corner
   * - sdc/prs_func.sdc, _shift, _mbist
     - constraints of each mode, written flat in ps and fF
   * - power/prs_virus_activity.tcl, prs_virus_window.txt
     - switching of the virus run on the final netlist over the bench's
       steady window, and that window
   * - ir/VDD_ir_map.png, VSS_ir_map.png, VDD_ir_drop.csv, VSS_ir_drop.csv
     - static drop at 1.25 times the virus power, as pictures and as the
       worst drop of each 2 um square
   * - timing_summary.txt
     - setup and hold WNS and TNS of every mode and corner, with the ten
       worst paths of each
   * - scan_chains.txt
     - chain, length, lockup latches, scan_in and scan_out port

The mbist constraints are the func constraints whole, so the func models
serve mbist too. In shift, test_mode holds every clock gate open. OpenSTA
with the kit's own Liberty passes no clock edge through an integrated clock
gate whose enable is held at 1, and then leaves about 35,000 endpoints
unclocked. The chip must time shift with a clock gate model that passes the
edge, as sign-off does. The models were written from constraints without the
driving cells, because a driving cell on a clock port would enter every arc
of the model, and the chip's own drivers then set the input transitions.

The models and figures have these limits:

- The SRAM macros have a typical-only timing view that serves every corner,
  derated by 10% in place of 5%. Paths through the SRAMs are estimates.
- Macro power rests on views scaled to the specification's 3.5 and 0.8 mW,
  so the power and IR figures are estimates.
- One set of RC rules served the slow and the fast corner in sign-off.
- The activity comes from a simulation without cell delays, so glitch power
  is left out.
- Equivalence with the RTL was proved with scan_en and test_mode at 0, and
  scan_out was not compared.
