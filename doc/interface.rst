Interface of the prs parser block
==================================

``prs`` takes the first 128 bytes of each packet (the head), parses them
against a rule table that software writes over AXI4-Lite, and hands on one
header vector per head in arrival order. This document specifies what can be
seen at its ports, including the outcome wherever two requests meet on one
address or resource. The testbench and the reference model are written from
it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - clk_core
     - in
     - Core clock, 900 MHz (1.111 ns). Every port except the AXI4-Lite and test
       ports is timed on it.
   * - clk_cfg
     - in
     - Configuration clock, clk_core divided by 2 outside the block, rising edges
       aligned with clk_core within 20 ps. The AXI4-Lite port is timed on it.
       In scan shift clk_cfg must equal clk_core.
   * - rst_core_n
     - in
     - Synchronous reset of the core, active low, sampled on clk_core.
   * - rst_cfg_n
     - in
     - Synchronous reset of the AXI4-Lite slave, active low, sampled on clk_cfg.
   * - tck
     - in
     - Test clock, up to 50 MHz, asynchronous to both.
   * - trst_n
     - in
     - Asynchronous reset of the test access port alone, active low.

A reset may be as short as one cycle of its own clock. Each reset acts on its
own domain only, and the section `Resets`_ gives what the other domains see.

Head input
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - in_valid
     - in
     - A beat is offered. in_valid may fall, and the beat may change, before the
       beat is taken.
   * - in_ready
     - out
     - The block takes the beat in any cycle in which in_valid and in_ready are
       both high. Low while rst_core_n is low.
   * - in_sop
     - in
     - The beat is beat 0 of a head.
   * - in_data[511:0]
     - in
     - 64 bytes of the head. Head byte ``i`` is in_data[8i+7:8i] of beat ``i/64``.
   * - in_port[3:0]
     - in
     - Ingress port of the packet, read with beat 0.
   * - in_len[13:0]
     - in
     - Length of the packet in bytes, read with beat 0.

A head is the first 128 bytes of a packet, sent as beat 0 (in_sop high) and
beat 1 (in_sop low). Both beats are always sent, also for packets shorter than
128 bytes. Byte ``i`` of the head exists for the parse only if
``i < min(in_len, 128)``. The contents of other bytes are ignored.

in_sop decides the framing:

- A beat with in_sop high while beat 1 is due closes the open head as a one-beat
  head with the framing error, and starts a new head.
- A beat with in_sop low while beat 0 is due is dropped and counted in
  BEATS_DROPPED. It produces no header vector.

in_ready is low while the block is paused or held for memory BIST (from the
next head boundary on), while the engine that is due for the next head has no
free head slot, and while all 64 reorder slots are taken. A slot is taken at
beat 0 and freed when the head's vector is taken at the output, and in_ready
shows a freed slot up to two cycles after that handshake. With full slots
in_ready can therefore drop between the two beats of a head. It never drops
there for pause or BIST. A beat with in_sop in place of beat 1 starts a new
head even while PAUSE or a BIST drain waits, so these take effect after the
first head that has both beats. With four engines an engine never holds more
than 16 heads, so its head slots never stop the input.

Header vector output
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - out_valid
     - out
     - A header vector is offered. Low while rst_core_n is low.
   * - out_ready
     - in
     - The vector is taken in any cycle in which out_valid and out_ready are both
       high.
   * - out_data[511:0]
     - out
     - 32 containers of 16 bits, container ``c`` in out_data[16c+15:16c].
   * - out_mask[31:0]
     - out
     - Bit ``c`` is set when container ``c`` was written by the parse.
   * - out_error[3:0]
     - out
     - How the parse ended (table below).

One header vector leaves for every head, framing errors included, in the
order in which the heads arrived. out_valid never waits for out_ready. Once
out_valid is high, the vector and out_valid hold until it is taken. A
container whose mask bit is clear reads as zero.

.. list-table:: Parse endings (out_error)
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - ACCEPT
     - The parse reached the accept state.
   * - 1
     - REJECT
     - The parse reached the reject state.
   * - 2
     - NO_MATCH
     - No row valid in the head's bank matched state and key.
   * - 3
     - DEPTH
     - Eight transitions were taken without reaching accept or reject.
   * - 4
     - KEY_BEYOND_PACKET
     - The next key would read a byte at or beyond in_len.
   * - 5
     - KEY_BEYOND_HEAD
     - The next key would read a byte at or beyond 128, inside the packet.
   * - 6
     - FIELD_BEYOND_PACKET
     - A field would read a byte at or beyond in_len.
   * - 7
     - FIELD_BEYOND_HEAD
     - A field would read a byte at or beyond 128, inside the packet.
   * - 8
     - FRAMING
     - The head was closed after one beat by a new in_sop. Mask and data are zero.

Codes 9 to 15 are never given. For a key or field, the byte that decides
between "packet" and "head" is the last byte that it reads: if that byte is at
or beyond in_len the ending is the packet one, otherwise the head one.

The parse
---------

The parse follows the single-table TCAM parser of "ParserHawk:
program-synthesis-based parser compilation" (sections 2.1 and 3.1, Figure 6):
value and mask over state and key, the first matching row wins, each row names
the fields to extract and the next state, and the one table is revisited in a
loop. Here a head makes at most eight transitions.

Every head takes, in the cycle in which its beat 0 is accepted, the active bank
(CONTROL.BANK) and the start entry of its port in that bank (START, below). The
bank selects which rows are valid for the head and which half of the extract
programs it uses, for the whole parse. The head then parses as follows, with
``B[i]`` the head bytes, ``len = min(in_len, 128)``, state ``s``, cursor ``c``
and key position ``p``:

1. ``s`` is the start state, ``c = 0`` and ``p`` is the start key offset. If
   ``s`` is ACCEPT (62) or REJECT (63), the parse ends with that code and no
   transition. Otherwise, if byte ``p + 1`` does not exist, it ends with a key
   ending.
2. The key is ``K = {B[p], B[p+1]}`` (big-endian). The first row ``r`` (lowest
   index) that is valid in the head's bank and for which
   ``(s ^ state_value) & state_mask == 0`` and
   ``(K ^ key_value) & key_mask == 0`` is taken. If there is none, the parse
   ends with NO_MATCH.
3. The two field descriptors of extract word ``{bank, r}`` of the engine are
   applied to the window that starts at ``c``. If an enabled field would read a
   byte that does not exist, the parse ends with a field ending and neither field
   of this transition is written. When both fields would, field 0 gives the
   ending. Otherwise field 0 and then field 1 are
   written, so field 1 wins when both name one container, and each write sets
   the container's mask bit. A later transition that writes a container
   replaces the earlier value.
4. ``s`` becomes next_state and ``c`` becomes ``c + advance``. If ``s`` is
   ACCEPT or REJECT, the parse ends with that code.
5. ``p = c + key_offset``. If byte ``p + 1`` does not exist, the parse ends with
   a key ending.
6. If this was the eighth transition, the parse ends with DEPTH. Otherwise it
   goes on at step 2.

Within one transition the order of endings is therefore field, accept or
reject, key, and depth. A framing-error head is not parsed. As an example, a
row that moves over an Ethernet header (state 0, key EtherType 0x0800 at byte
12, advance 14, next state 1 with key offset 9) takes the IPv4 protocol byte
and the byte after it as the next key.

.. list-table:: Field descriptor (14 bits)
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 13
     - enable
     - The field is extracted.
   * - 12:8
     - container
     - Container that receives the field.
   * - 7:3
     - offset
     - Byte offset ``o`` in the window, 0 to 31.
   * - 2:0
     - width
     - Width code ``w``. The field has ``2(w+1)`` bits (2 to 16).

The field is the top ``2(w+1)`` bits of ``{B[c+o], B[c+o+1]}``, right-aligned
and zero-extended in its container. A field of 8 bits or fewer (``w`` up to 3)
reads only ``B[c+o]``, and a wider one also reads ``B[c+o+1]``, which may lie just
past the 32-byte window. For example, ``w = 1`` at offset 0 of an IPv4 header
gives the version, and ``w = 7`` gives a whole 16-bit word.

Configuration port
------------------

The configuration port is an AXI4-Lite slave on clk_cfg with a 16-bit byte
address and 32-bit data. All ports start with ``cfg_``.

.. list-table::
   :header-rows: 1

   * - channel
     - signals (direction)
   * - write address
     - cfg_awvalid (in), cfg_awready (out), cfg_awaddr[15:0] (in)
   * - write data
     - cfg_wvalid (in), cfg_wready (out), cfg_wdata[31:0] (in), cfg_wstrb[3:0] (in)
   * - write response
     - cfg_bvalid (out), cfg_bready (in), cfg_bresp[1:0] (out)
   * - read address
     - cfg_arvalid (in), cfg_arready (out), cfg_araddr[15:0] (in)
   * - read data
     - cfg_rvalid (out), cfg_rready (in), cfg_rdata[31:0] (out), cfg_rresp[1:0] (out)

The slave serves one access at a time. Write address and write data may come
in either order or together. Accesses start in the order in which the slave
accepted them, a write once both its address and its data are accepted and
before a read accepted in the same cycle, and each starts only after the master
has taken the response of the one before. A read of the address that such a
write names therefore returns the new value. cfg_arready is low while a
complete write is held, from the cycle after both its address and its data are
accepted to the cycle in which the master takes its response. Responses are OKAY (0) or SLVERR (2), and read data is zero with
SLVERR. An access gets SLVERR and has no effect when:

- its address is not in the map below, or not a multiple of 4
- it is a write with any byte strobe low (only whole words are written)
- it writes a read-only register
- it reaches the extract programs while memory BIST holds the block, or names an
  engine that is not built
- the core is in reset (see `Resets`_)

Registers
---------

All registers are 32 bits. Unused bits read as zero and are ignored on
writes. Every register resets to zero on rst_core_n, counters included.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x0000
     - BLOCK_ID
     - RO
     - 0x50525301
   * - 0x0004
     - CONTROL
     - RW
     - [0] BANK: active bank for heads that arrive from now on. [1] PAUSE: in_ready
       drops at the next head boundary.
   * - 0x0008
     - STATUS
     - RO except bit 3 (W1C)
     - [0] IDLE: no head in flight and none open. [1] BANK0_BUSY, [2] BANK1_BUSY:
       some head in flight took that bank. [3] PROGRAMS_LOST: set at the end of
       every memory BIST run, cleared by writing 1. [4] BIST_HOLD: memory BIST
       holds the block. A head is in flight from its beat 0 handshake until its
       vector is taken at the output. A write is answered OKAY.
   * - 0x000C
     - ENGINES
     - RO
     - Number of parse engines built (4).
   * - 0x0010
     - HEADS_IN
     - RO
     - Heads accepted (beat 0 handshakes).
   * - 0x0014
     - HEADS_OUT
     - RO
     - Header vectors taken at the output.
   * - 0x0018
     - BEATS_DROPPED
     - RO
     - Beats dropped because they had no in_sop where beat 0 was due.
   * - 0x001C
     - FRAMING_ERRORS
     - RO
     - Heads closed with the framing error.
   * - 0x0020
     - PARSE_ERRORS
     - RO
     - Header vectors taken with out_error other than ACCEPT.
   * - 0x0024
     - NO_MATCHES
     - RO
     - Header vectors taken with out_error NO_MATCH (2). From release 1.1.
   * - 0x0100 + 0x40 b + 4 p
     - START[b][p]
     - RW
     - Start entry of port ``p`` in bank ``b``: [5:0] start state, [12:8] key offset.
   * - 0x1000 + 0x10 r
     - RULE[r].KEY
     - RW, staged
     - [15:0] key value, [31:16] key mask (1 compares the bit).
   * - 0x1004 + 0x10 r
     - RULE[r].STATE
     - RW, staged
     - [5:0] state value, [13:8] state mask, [16] valid in bank 0, [17] valid in bank 1.
   * - 0x1008 + 0x10 r
     - RULE[r].ACTION
     - RW, commits
     - [5:0] next state, [12:8] key offset, [21:16] advance.
   * - 0x2000 + 0x100 e + 0x80 b + 4 r
     - EXTRACT[e][b][r]
     - RW
     - Extract word of engine ``e``, bank ``b``, row ``r``: [13:0] field 0,
       [27:14] field 1.

Counters count up by one per event and wrap at 2^32. An event is counted
one cycle after its handshake, so a read in the same cycle returns the value
before it. A read that no earlier access holds up takes the counters' values
three clk_core cycles after its read address is accepted: a vector taken in
that cycle or later is counted in the next read. STATUS.IDLE reads 0 in the
first cycle after rst_core_n is released.

NO_MATCHES stands from release 1.1 on. Software reads it beside PARSE_ERRORS
to tell a rule table that lacks a row for some traffic from short or
malformed packets. In release 1.0 the address 0x0024 is unmapped and answers
SLVERR.

Rule rows are written through one staging register. A write to RULE[r].KEY or
RULE[r].STATE only loads that half of the staging register (the row number of
those writes is not used). A write to RULE[r].ACTION commits the staged key and
state words together with the written action word into row ``r`` in one cycle.
Reads of the three words return the committed row, never the staging register.
Software must therefore write KEY, STATE and ACTION of a row in that order.
Offset 0xC of each row is not mapped. State 62 is ACCEPT and state 63 is
REJECT, and a row may name them as next state. After reset no row is valid.

The extract programs are held in SRAM, one per engine. Each engine keeps its
own copy, so software writes the same word to every engine. Their contents are
not reset. Software writes every word that a valid row can select.

Program updates
---------------

A program is changed without stopping traffic as follows:

1. Write the new rows into rows that are not valid in the active bank, valid in
   the idle bank only, and the idle bank's extract words and start entries.
2. Write CONTROL.BANK to the idle bank. Heads accepted after the write response
   use the new program.
3. Poll STATUS until the old bank is no longer busy. Its rows, extract words and
   start entries may then be reused.

For a full rewrite, software sets CONTROL.PAUSE, waits for STATUS.IDLE, writes
the program and clears PAUSE.

Test access port and scan
-------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - tms, tdi
     - in
     - IEEE 1149.1 test mode select and data in, sampled on the rising edge of tck.
   * - tdo
     - out
     - Test data out. It changes on the falling edge of tck and is 0 outside
       Shift-IR and Shift-DR.
   * - scan_en
     - in
     - Scan shift enable. Held at 0 in operation.
   * - test_mode
     - in
     - Test mode: clock gates are held open. Held at 0 in operation.
   * - scan_in[7:0]
     - in
     - Scan chain inputs.
   * - scan_out[7:0]
     - out
     - Scan chain outputs.

The instruction register has 4 bits and captures 0001. After trst_n or
Test-Logic-Reset it holds IDCODE.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0001
     - IDCODE
     - 32 bits, 0x0A510001
   * - 1000
     - MBIST_START
     - 1 bit. Update-DR copies it to the BIST start request. A rising edge of the
       request starts a run.
   * - 1001
     - MBIST_STATUS
     - 3 x ENGINES + 4 bits (16 with four engines), captured: [0] done, [1] any
       macro failed, then one fail bit per macro in this order: the head SRAMs lo
       and hi of each engine from engine 0 on, the extract program of each
       engine, the output FIFO lo and hi. The fail bits read as zero while done
       is 0.
   * - 1111 and all others
     - BYPASS
     - 1 bit, captures 0.

Memory BIST
-----------

A run is started through the test access port. The block first drains: in_ready
drops at the next head boundary, heads in flight are parsed and delivered, and
then the run starts on all 14 SRAMs at once. During the run in_ready and
out_valid are low. The run is March C- (up(w0); up(r0, w1); up(r1, w0);
down(r0, w1); down(r1, w0); up(r0)) twice, first with solid words (all zeros,
all ones) and then with alternating bits (0101 and 1010), so that shorts and
coupling between neighbouring bits of a word are found. At the end, in one
clk_core cycle, done is set, the fail bits are final, STATUS.PROGRAMS_LOST is
set and STATUS.BIST_HOLD clears, and in_ready rises one cycle later. Rules
and start entries are flops and are kept. The extract programs, head buffers
and output FIFO are overwritten. A rising edge of the start request during a
run is ignored, and trst_n does not stop a run. rst_core_n stops it and clears
done and the fail bits.

A run takes 1,288 clk_core cycles from the handshake of the last vector in
flight, or 1,286 from the request on an idle block, to in_ready rising,
whichever ends later. The count runs from the edge of the handshake, or from
the first clk_core edge that sees the synchronized request, to the edge at
which in_ready rises.

Resets
------

.. list-table:: What each reset does
   :header-rows: 1

   * - reset
     - its own domain
     - what the rest sees
   * - rst_core_n
     - All heads in flight and the open head are lost. Rules (none valid), start
       entries, CONTROL, STATUS, counters and the BIST state are cleared. Extract
       program contents are kept. in_ready and out_valid are low while it is low
       and in_ready is high in the first cycle after it rises.
     - The AXI4-Lite slave answers every access with SLVERR while the core is in
       reset. An access pending in the core when the reset comes is answered with
       SLVERR, also for a reset of one clk_core cycle, and an extract program
       write cut off so takes effect completely or not at all. An access is
       pending in the core from its start until the slave gives its response.
       The test access port is unaffected.
   * - rst_cfg_n
     - The AXI4-Lite slave returns to idle, and a response that was due is lost.
       cfg_awready, cfg_wready and cfg_arready are low while it is low and high
       in the first cycle after it rises.
     - A write that was already passed to the core either takes effect completely
       or not at all. Traffic goes on unchanged.
   * - trst_n
     - The test access port goes to Test-Logic-Reset with IDCODE selected, and
       the BIST start request drops.
     - A running BIST run goes on. Traffic and configuration are unaffected.

After rst_core_n rises, an access that the slave starts in the first clk_cfg
cycle gets SLVERR and has no effect. From the fourth clk_cfg cycle after the
release every access is served normally, and in between either outcome can
occur. Cycles count from the first clk_core edge that samples rst_core_n high,
and the first clk_cfg cycle is the one that begins at or after that edge. When
an access starts is given under `Configuration port`_. A beat offered in the
first clk_core cycle after release is accepted (in_ready is high). A beat that
is offered in the cycle in which rst_core_n is first sampled low is not taken,
since in_ready is already low in that cycle.

After rst_cfg_n rises, an access in the first clk_cfg cycle is accepted and
served normally. If the reset cut off an extract program access that still
waits for its engine, the core starts the next access only when that one has
ended, so a counter read then samples later.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - Rule commit while heads are parsed
     - All engines hold their parse for the cycle after the commit. A head whose
       bank has the row valid uses the old row for the transitions before the
       commit and the new row after it. Which transition of which head sees the
       change is not defined, so live rewrites of rows valid in a busy bank give
       heads a mix of old and new rows. The bank flip avoids this.
   * - Extract word access while its engine parses
     - The access takes the engine's program SRAM for one cycle and the engine
       waits that cycle, or longer when a transition's read or a rule commit
       holds the port already. A head that uses the written word sees the old
       or the new word, and which one is not defined.
   * - CONTROL.BANK write while heads arrive
     - Heads accepted before the write's address handshake use the old bank,
       heads accepted after its response the new one, and heads in between
       either. The heads that use the old bank all arrived before those that
       use the new.
   * - START write while heads arrive
     - As for CONTROL.BANK: each head reads its bank and its start entry in the
       cycle after its beat-0 handshake, which lies inside that window.
   * - PAUSE set in the middle of a head
     - Beat 1 of the open head is still taken, and in_ready drops after it.
   * - MBIST start under traffic
     - As PAUSE, then the block drains and the run starts. Extract program
       accesses get SLVERR from the start request until done.
   * - A write and a read to one register, accepted in one cycle
     - The write is done first.
   * - A counter event in the cycle of a counter read
     - The read returns the value before the event.
   * - STATUS.PROGRAMS_LOST write of 1 at the end of a run
     - A write of 1 that the core executes in the cycle in which the run sets
       the bit leaves it set. The core executes a write at the same delay after
       its handshake at which a read takes the counters' values.
