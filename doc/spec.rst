Ilion-PRS parser block specification
====================================

``prs`` is the programmable packet-header parser of one ingress pipe of a
12.8 Tb/s switch. Each of the 32 copies on the die serves one 400 Gb/s port
group. The block takes the first 128 bytes of every packet (the head) from the
ingress buffer, walks a 32-row ternary rule table for up to eight transitions
per head, copies the selected fields into 32 containers of 16 bits, and hands
the header vector to the first match-action stage in arrival order. It is one
flat block in ASAP7 at 900 MHz, with about 86,000 cells and 14 SRAM macros.
The plan gave about 50,000 cells. Four engines are needed for the 14 macros
and for 450 Mpps, and trial synthesis counted 85,766 cells with four engines
(71,698 with three), so the planned figure was corrected rather than the
engine count. The netlist of release 1.0 has 85,736 synthesized cells.

The rules follow the single-table TCAM parser of "ParserHawk:
program-synthesis-based parser compilation" (sections 2.1, 3.1 and 4,
Figure 6). A row holds value and mask over the parse state and a 16-bit key,
the first matching row wins, each row names the fields to extract and the next
state, and the one table is revisited in a loop, so that a header stack such as
MPLS is walked by one row. The compiler that produces the rows is software and
is not part of the block.

What is visible at the ports and registers is specified in the Ilion-PRS
interface document. This document describes how the block does it, and derives
its sizes and margins.

Block diagram
-------------

::

   in_* (north) -> input stage -> head buffer e (2 x 64x256) -> engine e <- rule store (32 rows)
                       |                                          |
                       | slot, bank, start entry                  v
                       v                                    extract e (64x28) -> hold e
                   order tracker <----------- done --------------------------------+
                       |                                                            |
                       v                                                            v
   out_* (west) <- output register <----------------- output FIFO (2 x 64x256) <---+

   cfg_* (south) -> AXI4-Lite slave (clk_cfg) -> CSR (clk_core)
   tck, tms, tdi, tdo -> TAP (tck) -> memory BIST (clk_core) -> collars of all 14 SRAMs

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - prs
     - 
     - Top: instances only. Parameter ENGINES (4).
   * - prs_in_stage
     - core
     - Input register, in_ready, framing, round-robin dispatch. Each head takes a
       reorder slot, the active bank and its start entry at arrival.
   * - prs_head_buffer
     - core
     - Per engine: two 64x256 SRAMs side by side hold 32 heads of two beats.
       Writes on arrival take the port, and the engine reads in the free cycles.
   * - prs_engine
     - core
     - Per engine: two 128-byte head registers and the one-cycle transition loop.
   * - prs_rule_store
     - core
     - 32 rows in flops shared by all engines. Commits row writes and holds the
       engines for the cycle after each commit.
   * - prs_extract
     - core
     - Per engine: 64x28 extract-program SRAM, two field selects, containers,
       field endings and the hold register.
   * - prs_order_tracker
     - core
     - 64-slot reorder buffer with done, mask and error per slot, released in order.
   * - prs_out_fifo
     - core
     - Two 64x256 SRAMs side by side holding 64 header vectors by slot, and the
       output register.
   * - prs_cfg_axi
     - cfg
     - AXI4-Lite slave and the request and response registers toward the core.
   * - prs_csr
     - core
     - Registers, start tables, pause, counters, rule staging, program access.
   * - prs_mbist
     - core
     - March C- sequencer for all macros at speed.
   * - prs_tap
     - tck
     - IEEE 1149.1 TAP with IDCODE, BYPASS and the BIST instructions.
   * - prs_sram_64x256, prs_sram_64x28
     - core
     - Macro wrappers with the BIST collar and the macro's clock gate.
   * - prs_clock_gate, prs_sync
     - 
     - Wrappers around the kit's integrated clock gate and a two-flop synchronizer.

Data flow and throughput
------------------------

A head arrives as two beats of 64 bytes, one per cycle at most. The input stage
registers the beat at the north edge and writes it into the head buffer of the
next engine in round-robin order. With four engines each engine gets one head in
every eight cycles. Its head buffer writes take two of those eight SRAM cycles,
and the engine reads the two beats of its next head in two of the other six.

The engine loads the next head into one of its two head registers while it
parses the current head from the other, so parses of eight transitions follow
each other with no idle cycle. A head register is free for the next load as soon
as the last transition of its head has left the loop, so the load's two reads
have four cycles before the current parse ends, beside at most two arrival
writes. The extract stage runs one to two cycles behind the loop, and a load
waits while the extract stage still copies fields from its register. When a
parse ends, its containers, mask and error move to the engine's hold register,
and the output FIFO writes them into the head's reorder slot.

The output FIFO port writes on even cycles and reads on odd cycles for the
output register. Each even cycle belongs to one engine in turn, which is sure of
one write in eight cycles, exactly its rate at full depth. When that engine's
hold register is empty, the next engine after it with a full hold register takes
the write, and a hold register takes its next vector in the cycle in which it is
written. A short parse right behind a long one therefore waits only for a write,
and the engine catches up in the turns of the others. The order tracker releases
slots in arrival order.

Throughput is one head in eight cycles per engine for any mix of parse depths,
so with four engines one head every two cycles: 450 Mpps at 900 MHz, which is
also the input's ceiling of two beats per head. Three engines give 337.5 Mpps. A
96-byte packet takes (96 + 20) x 8 = 928 bit times on the wire with preamble and
gap, so 400 Gb/s carries at most 431 Mpps, which the block sustains for packets
of 96 bytes and more. Every stage runs at exactly its rate under the full-depth
load, so no cycle may be lost in steady state. The testbench measures it as
FIGURE mpps in the workload and power-virus runs, and its depth_mix run holds it
at every start phase with short parses mixed in.

The reorder buffer has 64 slots. At 0.5 heads per cycle this covers 128 cycles
from arrival to release, against a parse latency of about 30 cycles at full
depth (two beats in, buffer read, eight transitions, extract, FIFO write slot,
release), so the slots run out only under output back-pressure, or when rule
commits and extract program accesses hold the engines while full-depth heads
arrive at the input's ceiling, since a held cycle is not made up.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - clk_core
     - port
     - 1.111 ns (900 MHz)
     - datapath, rule store, CSR, counters, memory BIST
   * - clk_cfg
     - port, clk_core divided by 2 outside the block, rising edges aligned
     - 2.222 ns
     - AXI4-Lite slave
   * - tck
     - port, asynchronous
     - 20 ns
     - TAP

clk_cfg is a generated clock of clk_core in the constraints, so paths between
the two are timed and need no synchronizer. A core path into the cfg domain that
launches on the core edge between two cfg edges has one core period, so every
path across runs from a flop to a flop, and the request and response of the
slave use a four-phase handshake of such flops. The chip may deliver clk_cfg up
to 20 ps early or late against clk_core. The constraints add those 20 ps to the
setup and hold uncertainty between the two clocks, and the clk_cfg tree is
balanced to clk_core's insertion at the crossing flops.

tck is asynchronous. The BIST start request crosses into clk_core through a
two-flop synchronizer, and the done flag crosses back the same way. The fail
bits are final when done rises and are read only while the synchronized done is
set.

Both trees start at the north-west corner, where the clock pins are. They are
built of LVT buffers with a skew bound of 30 ps, and their trunks and the SRAM
clock feeds run on M5 to M7 at double width and spacing. The 14 SRAM clock
gates hang on the register tree once it is built, aimed 20 ps ahead of the
flops that drive the macros, which covers most of the macros' 50 ps hold. The
clk_cfg tree gets delay cells at its root, so that it arrives with clk_core at
the 88 crossing flops. Every port has a BUFx4 buffer next to its pin.

Resets are synchronous and active low, one per domain (rst_core_n, rst_cfg_n),
plus trst_n for the TAP, which is asynchronous as IEEE 1149.1 requires.
Synchronous resets keep every functional flop scannable, because no ASAP7 scan
flop has an asynchronous reset. No port accepts a transfer while the logic
behind it is in reset: in_ready and out_valid are ANDed with the rst_core_n
input, and the AXI readies with rst_cfg_n. The core holds its reset indication
toward the slave for at least two clk_core cycles and until the slave has
withdrawn its request, so that a clk_cfg edge always sees even a one-cycle core
reset, and the slave answers a request that the reset cut off with SLVERR.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - what is timed
   * - func
     - clk_core 900 MHz, clk_cfg 450 MHz, tck 50 MHz
     - mission paths, with scan_en and test_mode held at 0
   * - shift
     - clk_core 100 MHz from the tester, clk_cfg equal to it, tck 50 MHz
     - scan chains with scan_en and test_mode at 1
   * - mbist
     - as func
     - memory BIST collars driving the SRAMs at speed

Timing targets are at the SS corner (0.63 V, 100 C) with 5% on-chip variation
on cells and wires, 35 ps setup and 8 ps hold uncertainty, and hold also at FF.
The SRAM macros get 10% in place of 5%, because their single typical view
serves every corner.

The transition loop
-------------------

Each cycle an engine compares its 6-bit state and 16-bit key with all 32 rows,
takes the first row that is valid in the head's bank and matches, moves its
cursor by the row's advance, takes the next state, and selects the next key at
the row's key offset from the new cursor. Each step needs the last one's
result, so the loop is one cycle and cannot be pipelined.

The budget at SS is the period less uncertainty and the capture flop's setup,
with 5% OCV on the path: (1111 - 35 - 25) / 1.05 = 1,000 ps of nominal delay.
An LVT estimate from the Liberty at real loads came to about 1,050 ps:

.. list-table::
   :header-rows: 1

   * - step
     - LVT estimate
   * - key and state flops, clock to Q, fan-out buffers to 32 rows
     - 110 ps
   * - 22-bit ternary compare and AND reduction
     - 200 ps
   * - first-match priority over 32 rows
     - 190 ps
   * - one-hot select of next state and key position
     - 185 ps
   * - decode, line buffer and 128:1 key select
     - 320 ps
   * - wire inside the engine
     - 50 ps

So the loop may use SLVT, which the same estimate puts at about 860 ps, and
its SLVT cells are counted against the cap of 32% of all cells. In practice
synthesis uses little of it. With a leakage price on SLVT it builds the loop
to 950 ps, 100 ps inside the budget to leave room for layout wire, and trial
synthesis put 1.5% of the cells in SLVT. Layout repair raised the share to
13.5% in release_1_0, where the loop was still the worst setup path at SS, with
+56.0 ps.

Three choices keep the loop short.
The comparators sit among the engine's head registers, not at the rule store.
The key position for every row is formed in parallel with the match, from the
cursor and a per-row sum of advance and key offset that changes only with the
rules, and the key-beyond test is made per row in the same way. The 1,408 value
and mask bits of the rule store reach the four engines on two-cycle paths: a row
commits from a staging register, and all engines hold their loop registers and
issue no transition to the extract stage in the cycle after a commit. The
constraints carry that multicycle path for these endpoints only, and assertions
in the RTL check the hold at every commit.

Parse endings are found where their data is. The loop finds no match, accept,
reject, key beyond and depth. The extract stage finds a field beyond the packet
or the head one or two cycles later. It then discards the head's later
transitions, and the first ending in parse order is reported. The next key is
read only when the next state is not accept or reject.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - instance
     - port schedule
   * - fakeram7_64x256
     - 8
     - u_engine[e].u_head.u_sram_lo, _hi
     - Writes on arrival take the port, two per head. The engine reads two
       beats per head in the free cycles.
   * - fakeram7_64x28
     - 4
     - u_engine[e].u_extract.u_program
     - One read per transition. An AXI access holds that engine for one cycle.
   * - fakeram7_64x256
     - 2
     - u_out_fifo.u_sram_lo, _hi
     - Even cycles write, the engine in turn first and otherwise the next with
       a full hold register, and odd cycles read.

The extract word holds two 14-bit field descriptors and is addressed by
{bank, row}. The kit ships no simulation model for these macros, so the project
has its own (sim/). Each SRAM input has 50 ps of hold at every corner, so the
clock plan clocks the SRAMs about 20 ps early against the flops that drive them,
taken from the setup slack of those paths, rather than adding hold buffers. The
macro LEF footprints are 33.25 x 46.8 um (1,556 um2) and 14.63 x 6.0 um (88 um2),
15,912 um2 in all.

Program updates
---------------

Every row has one valid bit per bank, the extract programs have one half per
bank, and the port start table has one entry per port and bank. A head takes the
active bank and its start entry when its first beat arrives, and keeps them for
its whole parse. So a bank flip takes effect in arrival order, and software can
prepare a whole new program in the idle bank while traffic runs on the other.
A status bit per bank says when no head in flight uses it. Rows that are valid
in the busy bank can still be rewritten live, and the interface document
states what a head in flight then sees.

Test
----

Every flop except the TAP's is a scan flop. The flops are swapped for scan flops
after the floorplan and stitched into eight chains of balanced length by
location after the first global placement. Once the clock tree stands, the
chains are cut again in the order of the clock leaves, and by location within
a leaf. Neighbours on a chain then share a leaf, so the skew between them stays
below the delay of the link, and shift needs few hold buffers. The clk_cfg
flops come last, behind one lockup latch. A chain that changes clock domain
gets a lockup latch, and no chain ends on a synchronizer's first stage. The TAP
is the test controller and is left off the chains. In shift mode the chip must
bypass its clock divider so that clk_cfg equals clk_core.

Clock gates are the kit's integrated clock gate behind ``prs_clock_gate``, with
test_mode on its test enable. They gate the head registers per byte group, the
containers, the rule rows, the counters and the idle SRAMs.

Memory BIST runs March C- on all 14 macros in parallel at 900 MHz, once with
solid words and once with alternating bits. The collars compare by AND and OR
reduction over the even bits and over the odd bits of a word, not with a
comparator per bit. The alternating background is what finds a short between
two neighbouring bits, which solid words alone write to equal values. A run
starts only on a drained block.

Floorplan
---------

The outline is an L: a square bounding box of side S with its south-east
quadrant notched out for the ingress buffer's free-list logic. The notch is held
by hard placement blockages and routing obstructions on every layer, with no
rows and no grid. The obstructions stop half a row short of the notch's top
edge, because the rails of the row above lie on it.

S is set so that the synthesized cells and the macros' LEF footprints fill 53%
of the L's area, which is 0.75 S^2. The plan's 10,000 um2 of cells gave S near
255 um. The synthesized netlist has 14,028 um2 of cells, so:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cells plus macros
     - 14,028 + 15,912 = 29,940 um2
   * - L area at 53%
     - 29,940 / 0.53 = 56,491 um2
   * - S
     - sqrt(56,491 / 0.75) = 274.45 um, rounded to two rows (0.54 um): 274.32 um
   * - L area
     - 0.75 x 274.32^2 = 56,439 um2
   * - bounding box (die_area_um2)
     - 274.32^2 = 75,251 um2

Utilization over the L is then 53.05% for the netlist and about 58% once
placement has added buffers and scan flops. In release_1_0 it was 53.01%
synthesized, 57.4% placed and 58.7% routed. The first 24.3 um along the south
edge of the west leg stay free of macros for the AXI logic.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - budget outside the block (func, mbist)
   * - head input (in_*)
     - north
     - 500 ps
   * - header vector (out_*)
     - west
     - 555 ps
   * - AXI4-Lite (cfg_*)
     - south edge of the west leg
     - 1,000 ps on clk_cfg
   * - rst_cfg_n
     - south edge of the west leg
     - 560 ps on clk_cfg
   * - clk_core, clk_cfg
     - north-west corner
     - 
   * - rst_core_n
     - north-west corner
     - 280 ps
   * - tms, tdi, tdo
     - east edge of the north leg
     - 4 ns of the tck half period
   * - scan_in, scan_out
     - east edge of the north leg
     - 500 ps (4 ns of the 10 ns tester cycle in shift)

The input budget leaves 1111 - 500 - 35 = 576 ps inside for the input flop's
setup and the wire from the pin, and the output budget leaves 521 ps for clock
to output and the wire, so both buses are registered next to their edges.

Engines 0 and 1 sit in the north-east quadrant and engines 2 and 3 in the
south-west quadrant, so that the four comparator arrays are at about equal
distance from the rule store at the inner corner in the north-west quadrant.
Engine 0's SRAM column stands flush against the east edge facing west, and
engine 1's 20 um east of the inner corner facing east. Engine 3's column stands
flush against the notch facing west, and engine 2's and the output FIFO's
16.2 um from the west edge facing east. Each 64x28 sits under its engine's
column. Every macro's pin edge faces a 5.4 um channel that global placement
keeps free, so that the pins can escape and repair buffers still find room.
Macros keep their pins on a vertical edge (R0 or MY only). Each engine's SRAM
pair is stacked in a column facing its engine, with a channel to a pin edge. The
south-west quadrant is planned on its own, because a mirror of the north-east
would turn its macros and meet the AXI pins on the south edge. The input stage
sits at the north edge over the north-west quadrant, and the head-write bus to
engines 2 and 3 passes the inner corner through a register stage. The output
FIFO, order tracker and output register sit at the west edge of the north-west
quadrant, and the AXI slave and CSR at the south edge of the west leg. Both
clock trees start at the north-west corner, on the L's axis of symmetry.
Signals are routed on M2 to M7, and M8 and M9 carry only the grid.

Power
-----

Supply comes from the chip's bump array at 50 um pitch over the L, VDD and VSS
alternating in a checkerboard, with the first bump centre at (25, 25) um from
the bounding box's lower-left corner. Each bump lands on a pad about 25 um
across, and the feed points are the M9 strap segments under that pad. Bumps
over the notch feed the neighbour and are no source here.

The grid has M1 and M2 rails, M5, M6 and M7 straps, M8 pairs of 2 um straps on
a 12.5 um pitch, and an M9 mesh of 2 um straps with VDD and VSS alternating at
3 um, so that every pad lands on about four straps of its own net. The DRC deck
caps M9 at 2 um, which rules out one wide strap per net under each pad. The
grid is denser over the comparator arrays (extra M7 straps) and the SRAM
columns (M5 at 2.7 um), where current peaks, and the strap pitch there is
chosen against the tracks that the loop needs.

The IR limit is 3% of each rail at 1.25 times the power-virus power. Static drop
is linear in current, so it is judged as 3% / 1.25 = 2.4% at the virus power,
15.1 mV at 0.63 V. The chip's own grid above the block takes its share of the
drop on top, and the block's share is this 2.4%.

The power virus is the bench run ``+test=virus``: all engines on full-depth
parses of random heads at one beat per cycle, keys toggling every cycle,
out_ready high, and every SRAM accessed in every cycle that its port allows.
The IR analysis counts each 64x256 at 3.5 mW and each 64x28 at 0.8 mW when
active at 900 MHz (38.2 mW for the 14 macros), through derived Liberty views
of the macros with only their power scaled. Those figures are estimates. The
sustained workload ``+test=workload`` carries a mixed protocol set at one beat
per cycle. The virus must draw at least 1.2 times its standard-cell power.

Sign-off
--------

The block is one level, ``prs``, judged by the sign-off command with the
configuration in signoff/. The project's own scripts cover what the command does
not measure: scan shift through every chain and memory BIST on the final
netlist, a four-state reset simulation, the SLVT share, the virus power against
the workload's, utilization over the L, IR maps at 1.25 times the virus power,
clock insertion and skew, and the floorplan and scan targets in CI. No
protocol model check applies, because no coherence, memory or link protocol is
a main job of this block.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - trial synthesis
     - release_1_0
   * - cells
     - about 50,000 (50,000 to 60,000 with four engines)
     - 85,766 with four engines, 71,698 with three
     - 85,736 synthesized, 99,660 placed with taps, buffers and repairs
   * - flops
     - about 19,000 (head registers 8,200, containers and hold 4,300, rule
       store 2,000, reorder slots 2,400, the rest 2,100)
     - 23,326 with four engines
     - 23,260 in the scan chains, plus the TAP
   * - macros
     - 10 x 1,556 um2 and 4 x 88 um2
     - 14
     - 14

ENGINES stays 4, and the higher cell count corrects the planned figure, not the
function. Each engine costs about 14,000 cells, mostly multiplexers: two
1,024-bit selects between its head registers and three 16-bit 128:1 byte-pair
selects.
