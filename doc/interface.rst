Interface of the long-range match preprocessor
==============================================

The engine ``lrm_top`` has an AXI4-Stream input for configuration and data, an AXI4 master to card DRAM, a
valid/ready token port to the LZ stage, and test pins for scan and memory BIST. All ports belong to the one clock
``clk``, and ``rst_n`` is a synchronous reset. The function behind the ports is given in the *Long-range match
preprocessor* specification.

Ports
-----

Every input is registered in the flop next to its pin and every output comes from a flop, except the ready inputs
of the sending sides (``tok_ready``, ``m_axi_awready``, ``m_axi_wready``, ``m_axi_arready``). These drive the load
enable of the output register slice directly, so a transfer can happen every cycle. A ready output never depends
combinationally on a valid input, and each receiving side has a two-entry skid buffer. The budget is the part of
the 709 ps cycle taken outside the block, with a ``BUFx2_ASAP7_75t_R`` driver and 4 fF of load on every port.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 14 9 42

   * - port
     - dir
     - width
     - edge
     - budget
     - description
   * - ``clk``
     - in
     - 1
     - north
     - 
     - clock, 709 ps in ``func`` and ``bist``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - north
     - 355 ps
     - synchronous reset, active low, at least 16 cycles
   * - ``s_axis_tdata``
     - in
     - 128
     - west
     - 355 ps
     - byte i in bits 8i+7 to 8i, in ascending position order
   * - ``s_axis_tkeep``
     - in
     - 16
     - west
     - 355 ps
     - byte enables, read on the last beat of a segment only
   * - ``s_axis_tuser``
     - in
     - 1
     - west
     - 355 ps
     - 1 for a configuration beat
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - 355 ps
     - last data beat of a segment
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - 355 ps
     - 
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - 355 ps
     - 
   * - ``m_axi_awid``
     - out
     - 4
     - south
     - 390 ps
     - always 0
   * - ``m_axi_awaddr``
     - out
     - 40
     - south
     - 390 ps
     - 32-byte aligned
   * - ``m_axi_awlen``, ``m_axi_awsize``, ``m_axi_awburst``
     - out
     - 8, 3, 2
     - south
     - 390 ps
     - always 0, 5 and 1 (one beat of 32 bytes, INCR)
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1, 1
     - south
     - 390 ps
     - 
   * - ``m_axi_wdata``
     - out
     - 256
     - south
     - 390 ps
     - byte i in bits 8i+7 to 8i
   * - ``m_axi_wstrb``, ``m_axi_wlast``
     - out
     - 32, 1
     - south
     - 390 ps
     - always all ones and 1
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1, 1
     - south
     - 390 ps
     - 
   * - ``m_axi_bid``, ``m_axi_bresp``
     - in
     - 4, 2
     - south
     - 390 ps
     - 
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1, 1
     - south
     - 390 ps
     - 
   * - ``m_axi_arid``
     - out
     - 4
     - south
     - 390 ps
     - 0 index reads, 8 to 15 candidate line reads
   * - ``m_axi_araddr``
     - out
     - 40
     - south
     - 390 ps
     - 32-byte aligned
   * - ``m_axi_arlen``, ``m_axi_arsize``, ``m_axi_arburst``
     - out
     - 8, 3, 2
     - south
     - 390 ps
     - always 0, 5 and 1
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1, 1
     - south
     - 390 ps
     - 
   * - ``m_axi_rid``, ``m_axi_rdata``, ``m_axi_rresp``, ``m_axi_rlast``
     - in
     - 4, 256, 2, 1
     - south
     - 390 ps
     - 
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1, 1
     - south
     - 390 ps
     - 
   * - ``tok_data``
     - out
     - 128
     - notch
     - 250 ps
     - record word, byte i in bits 8i+7 to 8i
   * - ``tok_valid``, ``tok_ready``
     - out, in
     - 1, 1
     - notch
     - 250 ps
     - 
   * - ``test_mode``
     - in
     - 1
     - north
     - 355 ps
     - 1 in scan shift
   * - ``scan_en``
     - in
     - 1
     - north
     - 355 ps
     - scan enable, also the test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - north
     - 355 ps
     - chain i from ``scan_in[i]`` to ``scan_out[i]``, inserted after the floorplan
   * - ``bist_mode``
     - in
     - 1
     - north
     - 355 ps
     - enables ``bist_start``
   * - ``bist_start``
     - in
     - 1
     - north
     - 355 ps
     - a rising level starts a run in ``bist_mode``
   * - ``bist_done``, ``bist_pass``
     - out
     - 1, 1
     - north
     - 355 ps
     - last run finished, and every macro passed
   * - ``bist_sel``, ``bist_flag``
     - in, out
     - 6, 1
     - north
     - 355 ps
     - ``bist_flag`` is 1 when macro ``bist_sel`` failed

In ``shift`` mode every port has a budget of 4 ns outside the block. In the RTL ``scan_in`` is unread and
``scan_out`` is tied low. The scan flops are inserted and stitched into the 16 chains after the floorplan, and the
chains invert between stages because the kit's scan flop has only an inverted output.

Input stream
------------

A configuration beat (``s_axis_tuser`` = 1) carries one command in ``s_axis_tdata``. Its ``s_axis_tkeep`` and
``s_axis_tlast`` are ignored.

=======  ===============================================================
bits     field
=======  ===============================================================
3:0      opcode: 1 pass 1 start, 2 pass 2 start, 3 status request, 4 BIST run, 5 clear index, others reserved
6:4      B - 10, so that a region has 2^B buckets, B from 10 to 17
7        reserved, 0
15:8     segment tag
55:16    segment base address in DRAM, bits 4:0 ignored
95:56    index base address in DRAM, bits 4:0 ignored
127:96   reserved, 0
=======  ===============================================================

Pass 1 and pass 2 starts use every field. Clear index uses B and the index base. The other opcodes use none.

A pass start is followed by the segment's data beats (``s_axis_tuser`` = 0) up to one with ``s_axis_tlast`` = 1.
Every data beat before the last carries 16 bytes. The last carries the bytes from byte 0 up to its first clear
``s_axis_tkeep`` bit, which may be none. The reaction to every beat, wrong sequences included, is in the table of
configuration beats of the specification.

DRAM master
-----------

Every transfer is a single beat of 32 bytes at a 32-byte aligned address, with the fixed fields of the port table.
The engine makes four kinds of transfer.

.. list-table::
   :header-rows: 1
   :widths: 22 12 26 40

   * - transfer
     - ID
     - address
     - when
   * - index merge read
     - 0
     - index base + 32b
     - pass 1, before each write-out of bucket b
   * - index write
     - 0
     - index base + 32b
     - pass 1 write-out, and every line of a clear index
   * - bucket read
     - 0
     - index base + 32b
     - pass 2, each miss of the sequential look-up rule
   * - candidate line read
     - 8 to 15
     - segment base + 32-byte line of position c
     - pass 2, lines of the candidates being verified

An index line holds four entries of 64 bits, entry s in bytes 8s to 8s+7 (``wdata[64s+63:64s]``). The entry
format is given under Index entries in the specification. In DRAM the 8-bit field holds the segment tag, and an
entry whose tag differs from the current one, or whose position is 0, reads as empty. A written line holds zero
in every slot without an entry of the current tag.

Any response other than OKAY (``m_axi_bresp`` or ``m_axi_rresp`` not 0) sets error bit 4. The engine takes every
response, keeps ``m_axi_bready`` and ``m_axi_rready`` high whenever its skid buffer has room, and accepts read
responses of different IDs in any order.

Token port
----------

A word is transferred in a cycle in which ``tok_valid`` and ``tok_ready`` are both high. Once high, ``tok_valid``
stays high until the word is taken, and only ``rst_n`` lowers it. While ``tok_valid`` is high and ``tok_ready``
low, ``tok_data`` holds its value. The two low bits of the first word of a record give its
kind.

.. list-table:: Literal record, 1 + ceil(max(L - 13, 0) / 16) words
   :header-rows: 1
   :widths: 20 80

   * - bits of word 0
     - field
   * - 1:0
     - 01
   * - 12:2
     - length L, 1 to 2,045 bytes
   * - 23:13
     - 0
   * - 127:24
     - literal bytes 0 to 12 as bytes 3 to 15 of the word, zero where L is smaller
   * - further words
     - 16 literal bytes each, the last word padded with zeros

.. list-table:: Match record, one word
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 1:0
     - 10
   * - 7:2
     - 0
   * - 31:8
     - length, 64 to 1,024 bytes
   * - 63:32
     - offset d, so the bytes repeat those d positions earlier
   * - 127:64
     - 0

.. list-table:: Status record, two words
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - word 0, 1:0
     - 11
   * - word 0, 2
     - pass 1 valid: a pass 1 has completed since the last pass start, reset or BIST run
   * - word 0, 3
     - BIST done: a run has finished since reset
   * - word 0, 4
     - BIST pass: the last run found every macro good
   * - word 0, 7:5
     - 0
   * - word 0, 15:8
     - tag of the last pass start
   * - word 0, 21:16
     - error bits 0 to 5
   * - word 0, 31:22
     - 0
   * - word 0, 63:32
     - bytes under the match records of the last pass 2 (ECO 1 of release 1.3)
   * - word 0, 105:64
     - BIST fail flags of macros 0 to 41
   * - word 0, 127:106
     - 0
   * - word 1, 31:0
     - anchors of the last pass 2 that the recent-key table passed on
   * - word 1, 63:32
     - candidates used in the last pass 2
   * - word 1, 95:64
     - match records of the last pass 2
   * - word 1, 127:96
     - literal records of the last pass 2

.. list-table:: Error bits
   :header-rows: 1
   :widths: 10 90

   * - bit
     - cause
   * - 0
     - data beat outside a segment
   * - 1
     - configuration beat inside a segment
   * - 2
     - pass 2 without a completed pass 1 of the same tag since the last pass 2, reset or BIST run
   * - 3
     - reserved opcode
   * - 4
     - DRAM response other than OKAY
   * - 5
     - reserved, 0

.. list-table:: BIST flag numbers
   :header-rows: 1
   :widths: 15 85

   * - flags
     - macros
   * - 0-7
     - sketch rows 0 to 7
   * - 8-15
     - write-combining buffer, macros 0 to 7
   * - 16-31
     - bucket cache, macros 0 to 15
   * - 32-35
     - candidate pool, macros 0 to 3
   * - 36-39
     - delay line, macros 0 to 3
   * - 40-41
     - token FIFO, macros 0 and 1

Test pins
---------

``bist_mode`` and ``bist_start`` are registered. A rising level of ``bist_start`` while ``bist_mode`` is 1 starts a
run if none is running, and a start during a run is ignored. A start sampled after the edge at which ``bist_done``
rises begins a new run, also during the functional reset and clear sweep of the last one. While a word waits in the
span resolver or on the token port, the start is held until the word has been taken. ``bist_done`` and
``bist_pass`` fall when a run starts and are valid from the end of the run until the next start or reset.
``bist_flag`` shows the flag selected by ``bist_sel`` two cycles after ``bist_sel`` changes, and a ``bist_sel`` of
42 or more shows 0.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource. Where the order is free,
it changes only timing.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - meeting
     - outcome
   * - two pass 1 anchors of one bucket
     - The earlier position of each check value is kept, in the sequential rule of the specification, whatever
       the DRAM timing. An anchor equal to an entry already on its way to DRAM is dropped.
   * - two write-outs of one bucket
     - Serialized. The later one issues its merge read only after the earlier one's write response, and they
       start in the order in which their lines were emptied. The line's final contents follow the sequential
       rule. Write-outs of different buckets go in any order.
   * - pass 1 index writes and pass 2 bucket reads of one line
     - Pass 1 completes only when every write response has returned, and pass 2 starts after that, so every
       bucket read sees the whole index.
   * - clear index and a pass on one region
     - The clear completes when every write response has returned, and the next configuration beat waits for
       it.
   * - two pass 2 anchors of one cache set
     - Both read the set. The later one is joined if it reaches select while the earlier one is pending, and it
       is replayed after the earlier one's fill, so the set is looked up in position order with one outstanding
       bucket read.
       The candidates do not depend on the order, and the number of bucket reads equals the misses of the
       sequential rule. Results leave in anchor order.
   * - a fill, replays and new anchors at the look-up's issue
     - The fill goes first, except during a replay episode, which it waits for. Replays go ahead of new anchors.
       A look-up that read the fill's set before the fill is joined, so no result uses data from before the fill.
   * - bucket reads and candidate line reads
     - Different IDs, in any order. Responses may return in any order between IDs and in order within an ID.
   * - AW and W of one index write
     - The engine may present the W beat before, with or after its AW, and the DRAM side accepts each order, as
       AXI4 allows. The engine never has two writes to one line outstanding.
   * - delay-line pointers in one bank
     - The head write goes first, then the tail read, then the compare read. The loser waits a cycle.
   * - token FIFO and its bypass
     - Words go through the bypass only while the FIFO is empty. Under back-pressure they enter the FIFO, and the
       tail pauses until the FIFO has drained. No word is lost, repeated or reordered.
   * - status request and records
     - The status record follows every record of earlier beats and reflects every earlier pass.
   * - configuration beat during a pass
     - Outside a segment it waits until the earlier work has completed. Inside a segment it is dropped with
       error bit 1 and the segment goes on.
   * - BIST configuration beat and traffic
     - It waits until the engine is idle and no word waits on the token port, so every record of an earlier beat
       reaches the LZ stage before the run. It closes the input until the run has ended, and ends with a
       functional reset and the clear sweep. The flags and results stay.
   * - ``bist_start`` and traffic
     - The run starts once no word waits in the span resolver or on the token port. It then takes the macros and
       its flags are correct, but the functional state is lost. The card raises ``bist_mode`` only with the
       input stream held and no DRAM transfer of the engine outstanding, and keeps ``tok_ready`` high during a
       run started inside a segment, because the pass can still present words that the functional reset at
       the end of the run would otherwise withdraw. The run ends with a functional reset and the clear sweep,
       after which the host starts again from a clear index.
   * - reset during traffic
     - From the cycle after ``rst_n`` is first sampled low, ``s_axis_tready`` is low, no AXI valid is raised
       and ``tok_valid`` is low. Work in flight is lost, DRAM keeps what it has taken, and the card resets the
       DRAM port's far side and the LZ stage's input with the engine. ``s_axis_tready`` rises after the clear
       sweep that follows the reset.
