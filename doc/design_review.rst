Design review of the parser plan
================================

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each finding
below was shown with a failing case, and the plan was changed before the RTL was
written. A second set of cases (S1 to S5) was found later by reading the plan
and the requirements. The last column names the test or run that covers the
case, and the section Results gives the outcome.

Two throughput losses (T1, T2) were found at the ports after release 1.2.1.
Their fix changes the output FIFO's write schedule and the release of a head
register, so the changed RTL was reviewed in the same way, by working cases
through it in simulation: mixed depths, framing errors, back-pressure, rule
commits and program accesses in traffic, and a monitor for fields copied from
the wrong head. It found no failing case. Its one risk, the write grant that
now reaches the head buffer's SRAM enable through the engine's hold, is a
timing path that sign-off times.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Every stage runs at exactly its rate at full load (450 Mpps). Picking the
       engine count nearest 50,000 cells could give three engines and 337.5 Mpps,
       and a mixed workload would hide the loss.
     - high
     - Four engines, as the 14 macros require, and both counts recorded at
       trial synthesis. The planned cell figure, not the engine count, is
       corrected to about 86,000. FIGURE mpps counts heads per clk_core cycle
       and is printed by the full-depth virus run as well as the workload run.
     - trial synthesis record, bench runs virus and workload, goal bench_mpps
   * - R2
     - Rows committed one by one into the one live table while only the extract
       program had banks, so a head could be parsed by a mix of old and new rows,
       or meet an old row with a new extract word.
     - medium
     - One valid bit per bank in every row, bank taken at arrival, busy status
       per bank, pause and idle for full rewrites, and the live-rewrite outcome
       stated in the interface.
     - bench run update (hitless flip and live row rewrite)
   * - R3
     - The bank was taken at parse start, so after a flip a late head on a busy
       engine used the new program while an earlier-arriving one did not.
     - medium
     - The bank is taken at arrival in the input stage and travels with the head.
     - bench run update, heads checked in order
   * - R4
     - A field beyond the packet is known only when the extract word arrives, a
       cycle after the loop has moved on, so a later ending was reported.
     - medium
     - The extract stage owns field endings and discards later transitions,
       and the first ending in parse order wins.
     - bench run endings (in_len 60, field at bytes 64 and 65)
   * - R5
     - The next key was checked on accepting rows too, so a row that accepts near
       the end of the head reported a key error.
     - medium
     - The next key is read only when the next state is not accept or reject.
       The order within a transition is field, accept or reject, key, depth.
     - bench run endings, reference model
   * - R6
     - A row revisited for a header stack writes one container twice with no
       defined winner.
     - medium
     - The later write wins, field 1 over field 0, and every write sets the mask
       bit. Unwritten containers read zero.
     - bench run endings (MPLS stack case)
   * - R7
     - With readies driven only from flops, a reset sampled in a handshake cycle
       loses the beat, or leaves an AXI write without a response.
     - high
     - in_ready and out_valid are ANDed with rst_core_n and the AXI readies with
       rst_cfg_n. The reset pins sit beside the ports they gate and have
       input delays.
     - bench run resets
   * - R8
     - Two beats with in_sop in a row shift every later head by a beat or leave a
       slot that never completes, which deadlocks the block after 64 heads.
     - medium
     - in_sop decides: a one-beat head is closed with the framing error and a
       stray beat 1 is dropped and counted.
     - bench run endings, traffic continues after the case
   * - R9
     - BIST started in traffic overwrites finished FIFO slots and the extract
       programs. trst_n in a run drops the start, and done and fail reach
       tck unsynchronized.
     - medium
     - BIST starts only on a drained block, holds in_ready and out_valid low,
       answers extract accesses with SLVERR and flags the programs lost.
       trst_n does not stop a run, and done is synchronized with the data
       frozen before it.
     - bench run mbist, crossings check
   * - R10
     - In shift mode a 100 MHz tester clock gives clk_cfg 50 MHz, so a chain
       segment behind a lockup latch loses every other bit.
     - medium
     - Shift mode requires clk_cfg equal to clk_core (the chip bypasses its
       divider), stated in the integration notes. The shift constraints make
       clk_cfg a divide-by-1 clock.
     - shift constraints, scan shift simulation
   * - R11
     - The loop budget left out fan-out and wire: LVT at SS needs about 1,050 ps
       against about 1,000 available.
     - high
     - SLVT allowed in the loop, comparators among the head registers,
       rule-store wires on two-cycle paths, SLVT share planned and counted.
     - placed timing at SS, SLVT share script
   * - R12
     - One feed point per bump drops about 5.9% against 2.4%, and there are no
       straps below M8. The kit's fakeram Liberty charges 2.4 mW per macro,
       three times the stated 0.8 mW of a 64x28.
     - high
     - M1 and M2 rails, M5 to M7 straps, an M8 and M9 mesh under the bumps,
       feed points under each pad, SRAM pairs apart, macro power from derived
       Liberty views scaled to 3.5 and 0.8 mW. After signoff_1 the M9 straps
       became 2 um wide, the deck's limit, with about four of each net under
       a pad.
     - sign-off ir, IR map script at 1.25 times
   * - R13
     - LEF footprints make the macros 15,912 um2, so S is near 255 um. Mirroring
       the south-west quadrant turns the SRAMs a quarter turn and puts them on
       the AXI edge.
     - medium
     - S from LEF footprints, R0 or MY only, SRAM pairs in columns facing
       their engine, and the south-west planned on its own.
     - floorplan target script in CI
   * - R14
     - A core-reset flop driving an AXI ready over a half-period path gets 76 ps,
       and skew between the trees makes every core-to-cfg path worse.
     - medium
     - AXI readies from clk_cfg flops and rst_cfg_n, SLVERR from a clk_cfg
       copy of the core reset state, core-to-cfg paths flop to flop, and
       clk_cfg balanced to clk_core at the crossing flops.
     - sign-off slack in func, bench run resets
   * - R15
     - A BIST comparator per bit costs about 2,700 XOR cells over 14 macros.
     - low
     - Compare by AND and OR reduction.
     - trial synthesis count
   * - S1
     - The hold after a rule commit covered the loop registers only. The extract
       stage could still take a transition in the hold cycle, reading the extract
       word of an unsettled row number over the two-cycle path and writing a wrong
       container.
     - high
     - No transition reaches the extract stage in the hold cycle. The multicycle
       path names only endpoints that are held then, the SRAM enable included,
       and RTL assertions check all of them at every commit.
     - RTL assertions in bench run update, constraints review of the exception
   * - S2
     - A one-cycle core reset between two clk_cfg edges was missed by the cfg
       copy, so the slave waited for an answer that never came.
     - high
     - The core holds its reset indication for at least two clk_core cycles and
       until the slave drops its request.
     - bench run resets (one-cycle reset on both clk_cfg phases with a read
       pending)
   * - S3
     - March C- with solid words only writes equal values to neighbouring bits,
       so a short between two bits of a word passes BIST.
     - medium
     - A second March C- pass with alternating bits, and the collars reduce
       even and odd bits separately.
     - bench runs mbist (both backgrounds run) and bist_short (short planted
       between bits 4 and 5 of every macro)
   * - S4
     - The plan allowed no skew between the clk_core and clk_cfg pins, so 25 ps of
       chip-level skew breaks a path signed off at zero hold slack.
     - medium
     - The integration notes allow 20 ps either way, and the constraints add it to
       the uncertainty between the two clocks in both directions.
     - sign-off slack in func and mbist
   * - S5
     - The port start table had no banks, so a program change that moves the
       first key parsed some heads with a mixed program in either write order.
     - medium
     - One start entry per port and bank, read at arrival with the bank.
     - bench run update (start entries differ between banks)
   * - T1
     - Every eighth head ends at once (start state ACCEPT) and the rest take
       eight transitions. The engine that gets the short heads finishes two
       parses close together, the second vector waits while the hold register
       waits for its engine's write turn, and the engine stalls. Its later turns
       pass with an empty hold register and are lost: 0.43 heads per cycle in
       one start phase of eight.
     - high
     - The turn's engine keeps priority, and a write that it doesn't need goes
       to the next engine with a full hold register. The hold register takes
       its next vector in the cycle in which it is written.
     - bench run depth_mix (every start phase, short heads every 3rd, 5th and
       8th head)
   * - T2
     - Three engines with heads back to back: a head register was released
       three to four cycles after its parse ended, and arrival writes go first
       at the head buffer's port, so the next head's load ended after the
       current parse in about 8% of cycles: 0.341 heads per cycle against
       0.375.
     - medium
     - The register is free once its head's last transition has left the loop.
       The load's reads wait while the extract stage still copies fields from
       it.
     - make bench_engines ENGINES=3 (full_depth and depth_mix runs)

Results
-------

Every bench run named above passed on the RTL and on both netlists in
signoff_2, signoff_3 and the release run release_1_0, the whole sign-off
runs that passed. The figures below are from release_1_0 unless another run
is named.

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - R1
     - 450 Mpps in the virus and workload runs. Trial synthesis counted 85,766
       cells with four engines and 71,698 with three.
   * - R11, R14, S4
     - Setup and hold were met in func, shift and mbist at SS, TT and FF, the
       paths between clk_core and clk_cfg included with their 20 ps. The worst
       setup slack was +56.0 ps at SS (the loop), the worst hold +6.6 ps at FF.
   * - R12
     - Static IR drop of 1.62% on VDD and 1.23% on VSS at 1.25 times the
       steady virus power, against 3%.
   * - R13
     - The floorplan and scan target check passed 25 of 25 on the placed
       layout.
   * - R15
     - 392 clock gates and 85,766 cells at trial synthesis, with no XOR array
       in the collars.
   * - S1
     - The update run raised none of the commit-hold assertions.
   * - S3
     - The bench run bist_short plants a short between bits 4 and 5 in every
       macro model, and BIST flagged all 14 macros.
   * - T1
     - The depth_mix run gave 0.5 heads per cycle in all 24 segments on the
       RTL and on both netlists (release_1_3); on release 1.2.1's RTL five
       segments failed, the worst at 0.4314.
   * - T2
     - ``make bench_engines ENGINES=3`` on the RTL gave 0.375 heads per cycle
       back to back and with random gaps, and at least 0.375 with mixed depths
       (release_1_3); release 1.2.1's RTL gave 0.3409 back to back.
