Second whole sign-off run
=========================

We emptied the build folder and ran ``make signoff SIGNOFF_ARGS=--record``
on four threads. Make synthesized the RTL, ran the flow from the floorplan to
the ECO stage, streamed the GDS, wrote the hand-off views and the macro power
views, then ran the sign-off command once over everything and the project's
own checks after it. Synthesis and the flow took 15 minutes, the sign-off
command about 105 minutes and the own checks 9. The command ended in::

    SIGNOFF PASS prs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check passed and failed its bad case. The run recorded its
figures in runs/signoff.csv (written by the command). The sources were those
of commit 64e5e16. The content stamps of the build files were committed while
the run went on and change no result.

The layout is the one that the partial runs after signoff_1 had judged: the
flow gave the same final report (setup +45.8 ps, hold +3.9 ps on its own
extraction, 105,772 cells, 17,654.7 um2) and sign-off read the same power and
IR drop.

The routed layout is in runs/prs_routed.png (``make routed_picture``).

A first start of this run was stopped after 27 minutes. Structure and
crossings had passed but failed on their pending rows (``nothing fails under
the pending row prs:structure: remove the row``), so that run could not end
in a pass. The pending list was emptied and the run started again.

Results
-------

===============================  ===========================================
figure                           value
===============================  ===========================================
setup slack, func and mbist      SS +52.8 ps, TT +132.7 ps, FF +153.6 ps
setup slack, shift               SS +689.7 ps
hold slack, every mode           FF +4.2 ps, TT +15.2 ps, SS +27.3 ps
worst setup path, SS             u_engine[3].u_loop.loop_key[15] to loop_key[13]
                                 (the transition loop)
worst hold path, FF              u_mbist.phase[1] to a scan input in engine 3
clock latency, skew, slew        371 ps (SS), 42.8 ps, 44.9 ps (TT, limit 60)
port skew at the port registers  25.9 ps clk_core (limit 55.6), 5.5 ps clk_cfg
slew, capacitance                worst 269 ps of 320, 11.4 fF of 23.0, SS
cells (command's count)          84,898 logic cells, 85,736 synthesized,
                                 105,772 placed with buffers and repairs
die, core, cell area             75,251 um2, 74,071 um2, 17,655 um2
routing                          0 opens, 0 shorts, 0 router violations,
                                 nothing above M7
DRC, LVS                         0 judged markers on the 157 windows that the
                                 deck ran; LVS opens, shorts, ports and wells
                                 clean
power at the steady virus window 53.3 mW (26.7 mW macros, from the scaled
                                 views), 100% of pins annotated
IR drop at that power            VDD 1.30% (8.16 mV), VSS 0.98% (6.2 mV),
                                 bar 2.4%
bench, coverage, mutants         450 Mpps; lines 99.5%, branches 95.0%;
                                 93.3% of 30, 95% of 20 in control logic
===============================  ===========================================

The own checks on the same layout:

=================================  ==========================================
check                              result
=================================  ==========================================
scan shift, final netlist          8 chains of 2,907 to 2,908 flops, 256 bits
                                   through each
reset, four states, final netlist  no control output unknown in 200 cycles
SLVT share                         13.1% (13,879 of 105,772 cells)
virus against workload power       26.7 mW against 21.2 mW, 1.259
IR maps at 1.25 times              VDD 1.62% at engine 0's extract program,
                                   VSS 1.23%, limit 3%
floorplan and scan targets         25 of 25
=================================  ==========================================

Against the first whole run
---------------------------

=================  ============  ============
figure             signoff_1     signoff_2
=================  ============  ============
verdict            FAIL (5)      PASS
setup, SS          +46.6 ps      +52.8 ps
hold, FF           +6.2 ps       +4.2 ps
clock skew         35.3 ps       42.8 ps
worst slew, SS     351 ps        269 ps
DRC markers        10            0
IR drop (VDD)      0.57%         1.30%
=================  ============  ============

The IR figure rose because signoff_1 took the mean power over the whole
virus run, programming included, and this run takes the bench's steady
window. The grid between the two also changed to 2 um M9 straps in place of
9 um ones.

Surviving mutants
-----------------

Three mutants survive, as in signoff_1. We traced each by hand through the
RTL and found no sequence of port activity that tells it from the design:

- ``u_csr.down_count[1]`` inverted: the counter that stretches the core
  reset seen by the AXI slave then reads 2, 1, 0, 3 instead of 0, 1, 2, 3, so
  it still takes three cycles to reach 3.
- The clock of the clock gate of ``u_engine[0].u_head.descriptor_entry[9]``
  inverted: the entry is then written half a cycle early. Only a read at the
  edge of the write could tell, and the engine takes an entry only while its
  valid bit is set, which happens at that edge.
- ``access_wdata`` loaded outside the idle phase instead of in it: the slave
  holds the write data of a request until it is answered, so the register
  takes the same value in the decode cycle.

Not covered
-----------

- DRC ran, as the command does at this size, on 157 of the die's 784 windows
  of 10 um. No further draw with another seed has finished (signoff_3).
- Macro timing and power rest on the kit's typical-only fakeram views, with
  power scaled to the specification's figures, so those paths and the IR
  figures are estimates.
