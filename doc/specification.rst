Long-range match preprocessor
=============================

The long-range match preprocessor (``lrm_top``) finds repeats that lie too far apart for the LZ stage's history
and replaces them with match tokens. The chip carries four engines, each ahead of its own LZ stage, and each
engine streams every segment twice. Pass 1 hashes the data, samples anchors, counts the anchor hashes in a sketch
and writes an index of anchor positions to card DRAM. Pass 2 hashes the same data again, looks its anchors up in
the index, except those of a key looked up shortly before, fetches the earlier occurrence from DRAM, verifies and extends the match, and sends literal runs and
match tokens to the LZ stage.

Every record on the token port, every index line in DRAM and every status record is a function of the input
stream, the configuration beats and the DRAM contents at the start alone. DRAM latency, response order and
back-pressure change only when things happen, never what is emitted, so the engine stalls instead of dropping
work. The reference model computes all three from the same inputs, and the testbench compares them exactly.

Ports, configuration fields and record formats are given in *Interface of the long-range match preprocessor*.
This document gives the function, the sizes, the clocking, the budgets and the floorplan.

Sizes
-----

The engine runs on one clock, ``clk``, at 709 ps (1.41 GHz). The size parameter is ``LANES``, the number of input
bytes hashed a cycle. It may range from 8 to 16. The trial synthesis at 16 lanes gave 130,604 cells, above what
one sign-off level fits, so ``LANES`` is 8. At 8 lanes synthesis gives 125,500 cells with the 42 macros, 30,286 of
them registers (release 1.5, fourth layout). The count of each unit follows the throughput below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - size
     - macros
   * - hash lanes
     - ``LANES`` = 8
     - none
   * - anchor queue
     - 16 anchors
     - none
   * - sketch
     - 8 rows of 1,024 counters of 8 bits
     - 8 x fakeram7_256x32
   * - write-combining buffer
     - 512 lines of 4 entries
     - 8 x fakeram_256x64
   * - bucket cache
     - 1,024 sets of 4 ways
     - 16 x fakeram_256x64
   * - miss table
     - 16 entries (2 x ``LANES``)
     - none
   * - delay line
     - 1,024 beats of 16 bytes
     - 4 x fakeram_256x128
   * - candidate line pool
     - 256 lines of 32 bytes
     - 4 x fakeram7_64x256
   * - comparators
     - 4
     - none
   * - token FIFO
     - 256 words of 128 bits
     - 2 x fakeram_256x64
   * - index buckets
     - 2^B lines, B from 10 to 17
     - in DRAM

Each pass takes ``LANES`` bytes a cycle, so a segment of N bytes takes 2N/``LANES`` cycles plus drain. Drain is
the anchor pipeline, the write-combining flush of about 800 cycles, the clear sweep of 256 cycles and the delay
line, about 2,500 cycles in all. On a segment of at least 256 KiB the drain must stay below 4,096 cycles, which
the workload run of the testbench measures. Incompressible data adds 3 bytes of framing to every 2,045 bytes of
literals, 0.15% of pass 2.

The cells of each unit are counted in the synthesized netlist of run 14 (flow of commit 84f85b2, RTL of commit
9dfa70f), whose cell names begin with their unit. The synthesis report counts the macros as cells too, 117,473
in all. The estimate is the one made per unit before the RTL was written, 61,500 cells at 8 lanes. The collars of
all 42 macros are counted with the BIST controller, as the estimate counted them, and the DRAM master with the
index. Hold and repair buffers are added in the layout and are not counted here.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 8 54

   * - unit
     - estimate
     - cells
     - flops
     - reason for the difference
   * - hash lanes and anchor queue
     - 24,000
     - 25,211
     - 5,066
     - Close to the estimate of 3,000 cells a lane. The lanes take 21,165 cells, about 2,650 a lane, for the
       look-up of the 256-word table, the XOR network and the history of the 32 table words before each group
       (2,048 flops). The 16-entry anchor queue adds 2,867 cells and the input gearbox 1,147.
   * - sketch
     - 2,500
     - 4,469
     - 1,275
     - Each of the 8 rows has its own address registers at every step of its read-modify-write, a 32-bit capture
       register, a saturating add split around that register and a bypass for a read that meets the write of the
       same word. The minimum over the rows and five output slots of hash and position come on top.
   * - index and DRAM master
     - 10,000
     - 21,461
     - 7,583
     - The look-up's reorder queue keeps the position, candidate and look-up fields of every anchor in flops
       (1,904 flops), and these fields also serve the misses. Insert and write-out hold whole 256-bit lines in
       registers. The DRAM master (4,593 cells) registers the 256-bit read data at the pins, in a two-entry skid
       buffer and at its output, and the write data in two stages and the output slice, because the write-out
       lies two clock periods of wire from the port.
   * - verifier
     - 11,000
     - 46,694
     - 9,744
     - The four comparators hold their current and next 32-byte lines in flops (2,048 flops). Each has a byte
       rotator over both lines, with a copy of the rotation for each group of eight output bytes, and 16 byte
       compares. The line fetch keeps seven fetch contexts and a 16-entry candidate queue with 28-bit beat
       positions and orders the fetches by the beat at which each line is needed. The line pool keeps the owner
       and error flag of each of its 256 slots in flops.
   * - span resolver
     - 5,000
     - 8,350
     - 2,109
     - The record words keep four 128-bit beats of the delay line (512 flops), so that a literal run leaves one
       word a cycle. The 128-bit words are registered before the token FIFO, at the output and in its skid, and
       the trim keeps four spans with 32-bit start, end and offset.
   * - BIST controller and collars
     - 7,000
     - 7,853
     - 887
     - Close to the estimate. The controller takes 365 cells. Each collar has an 18-bit register for the command
       and its compare, and its muxes and read-word reduction grow with the macro width, so a 64x256 collar
       takes about 460 cells and a 256x64 collar about 144.
   * - control and reset
     - 2,000
     - 1,934
     - 635
     - As estimated.
   * - top level
     - none
     - 1,459
     - 0
     - The flops have only an inverted output, and synthesis keeps the polarity of every register. Inverters
       between the units (831, all but 16 of them after a flop) and at the output ports (468) turn the flop
       outputs back. There are also 90 tie cells and 70 other gates.
   * - total
     - 61,500
     - 117,431
     - 27,299
     - 

Most of the excess lies in the verifier and the index. They and the collars count as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - unit
     - part
     - cells
     - flops
   * - verifier
     - four comparators
     - 16,103
     - 3,664
   * - 
     - line fetch
     - 13,613
     - 2,730
   * - 
     - window queue, allocation, compare pointer and span order
     - 7,267
     - 760
   * - 
     - line pool
     - 5,638
     - 1,466
   * - 
     - delay line control
     - 2,783
     - 828
   * - 
     - span merge
     - 1,290
     - 296
   * - index
     - look-up, of which the reorder queue takes 2,290 cells and 1,904 flops
     - 7,554
     - 2,780
   * - 
     - DRAM master
     - 4,593
     - 2,012
   * - 
     - write-out
     - 3,225
     - 1,078
   * - 
     - bucket line and capture registers, macro buses, counters
     - 3,174
     - 644
   * - 
     - insert
     - 2,915
     - 1,069
   * - collars
     - 24 index macros
     - 3,457
     - 432
   * - 
     - 8 verifier macros
     - 2,877
     - 144
   * - 
     - 8 sketch macros
     - 855
     - 144
   * - 
     - 2 token FIFO macros
     - 299
     - 36

Synthesis optimises across unit borders, so the split between neighbouring units is approximate.

Operation
---------

The host drives the engine with configuration beats on the input stream (``s_axis_tuser`` = 1). A normal segment
takes four beats of configuration and two copies of the data:

1. clear index, once for an index region before a segment tag is used on it again,
2. pass 1 start, followed by the segment's data beats up to ``s_axis_tlast``,
3. pass 2 start with the same tag, followed by the same data beats,
4. status request, answered by a status record on the token port.

Before pass 2 the host must have stored the segment at the segment base address in DRAM, because the verifier
fetches candidate lines from there. The index region and the segment copy must not overlap.

A configuration beat waits at the head of the input until every earlier pass, clear and BIST run has completed.
Pass 1 has completed when every index write has its response. Pass 2 has completed when its last record has
reached the token output register, every candidate line read has returned, and the clear sweep that follows
has ended.

Hash and anchors
----------------

Position p counts bytes from the first data byte of the segment, starting at 0. Positions, lengths and byte
counts are 32 bits wide, so a segment must be shorter than 4 GiB. The hash of the window that ends
at p is

   H(p) = XOR over k = 0 to 31 of rotl64(T[byte(p - k)], k)

and is defined only for p of 31 and above, so only windows wholly inside the segment count. T is a table of 256
words of 64 bits, made by the splitmix64 sequence from a fixed seed (all arithmetic modulo 2^64)::

   s = 0x6C726D5F68617368
   for i in 0 .. 255:
       s = s + 0x9E3779B97F4A7C15
       z = s
       z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9
       z = (z ^ (z >> 27)) * 0x94D049BB133111EB
       T[i] = z ^ (z >> 31)

The RTL holds T as a generated include, written by the generator that sits beside the reference model. The lanes
compute H in parallel from the previous cycle's last hash. The rolling form is
H(p) = T[byte(p)] XOR rotl64(H(p - 1), 1) XOR rotl64(T[byte(p - 32)], 32).

Position p is an anchor when p >= 31, p < N, H(p)[7:0] = 0, and p is the lowest position with these properties in
its group [g x ``LANES``, (g + 1) x ``LANES``). Groups count from the segment start, so both passes take exactly
the same anchors. Random data gives one anchor in 256 positions, which at 8 lanes is one anchor in 32 cycles on
average and never more than one a cycle. The anchor queue holds 16 anchors, and the input stalls while it is
full.

Sketch
------

The sketch is a count-min sketch of anchor hashes, 8 rows of 1,024 saturating 8-bit counters. Row k lives in
macro k at address idx_k[9:2], and the counter is byte idx_k[1:0] of the 32-bit word. The row index comes from a
remix of the 56 bits above the anchor test, because eight 10-bit fields would need 80 bits:

   h = H[63:8], r = h rotated right by 7k within 56 bits,
   idx_k = r[9:0] ^ r[19:10] ^ r[29:20] ^ r[39:30] ^ r[49:40] ^ {4'b0, r[55:50]}.

In pass 1 every anchor adds 1 to its 8 counters, which saturate at 255. A single-port macro needs two cycles for a
read-modify-write, so the counters take at most one update every two cycles. The anchors therefore gather in four
entries of pending increments, each a hash and a count from 0 to 3. An anchor whose hash equals an entry's adds 1
to that entry. An anchor of another hash takes the entries in turn, and waits until the entry that it takes has a
count of 0. In every cycle in which the macros are free, one entry with a nonzero count goes to them as a single
update of its count, which returns to 0. The entry that holds back the waiting anchor goes first, then an entry
of 2 or 3, then the lowest other one. Updates of one counter word are applied in order, and a read in the cycle
before a write of the same word takes the written value. Periodic data, which gives one anchor a cycle with at
most four distinct hashes in turn, keeps full rate. The sketch signals the end of the anchors only when every
count is 0.

In pass 2 the count of an anchor that the recent-key table passes on (section Pass 2 look-up) is the minimum of
its 8 counters, one anchor a cycle. A count-min sketch never
undercounts, so an anchor with a count of 1 or less has no earlier copy in the segment and skips the look-up.
A pass 2 without a matching pass 1 (error bit 2 in the table of configuration beats) gives every anchor the
count 0 and so emits literals only.

The clear sweep zeroes the sketch after reset, after a BIST run and after every pass 2. Two pass 1 segments
without a pass 2 between them add into the same sketch.

Index entries
-------------

An index entry is 64 bits.

========  ======================================================
bits      field
========  ======================================================
63:40     check bits, H[63:40]
39:32     segment tag in DRAM, upper bucket bits in the write-combining buffer, count in the bucket cache
31:0      position, where 0 marks an empty entry
========  ======================================================

With B bucket bits the bucket of an anchor is b = H[B+7:8], and its DRAM line is the 32 bytes at the index base
plus 32b. Slot s of a line is bytes 8s to 8s+7. An entry in DRAM whose tag differs from the current segment's tag,
or whose position is 0, reads as empty. This keeps two segments on one index region apart. The host clears the
region before it uses a tag on it again.

Pass 1 index
------------

The DRAM index after pass 1 is defined by a sequential rule. The anchors of a bucket are taken in position order.
An anchor is dropped when a valid slot of its line already has equal check bits or when no slot is empty.
Otherwise its entry goes into the lowest empty slot. Valid slots that were in DRAM before the pass with the
current tag count as present. The index therefore keeps the earliest position of every check value that found
room.

The hardware reaches the same lines through the write-combining buffer. It has 512 lines, direct-mapped on
b[8:0], in two banks of four macros: bank b[0], macro address b[8:1], and slot s of bank k in macro 4k + s. The
8-bit field of a buffered entry holds b[B-1:9], so the line knows its bucket. An insert reads the four slots of
its line and writes one, so the buffer takes a new anchor every two cycles. An anchor whose bucket and check bits
equal those of one of the last four anchors of the segment is dropped before the buffer, one anchor a cycle, so
periodic data with at most four distinct anchors in turn keeps full rate. The sequential rule drops such an
anchor as well, and only the number of write-outs can change.

* An anchor whose check bits equal an entry of its line is dropped.
* A line that holds another bucket, or that is full, is written out, and the new entry goes into slot 0 of the
  emptied line.
* Otherwise the entry goes into the lowest empty slot.
* An anchor whose bucket and check bits equal an entry of a write-out in flight or waiting is dropped. The final
  index is the same either way, and the drop keeps two anchors of one line from throttling pass 1 with a
  write-out each.

A write-out takes a copy of the line's entries and bucket when the line is emptied. It reads the bucket's DRAM
line, keeps every entry with the current tag in its slot, adds the buffered entries whose check bits are new into
the lowest empty slots in buffered slot order, drops the rest, and writes the whole line. Every slot that then
holds no entry of the current tag is written as zero, so a written line holds no entry of another tag. A line
that is never written out keeps its contents, and a bucket that receives an anchor is always written out at least
once. A read that returns an error response counts as all zero, so the line then holds only the buffered entries,
and error bit 4 is set.

Write-outs of one bucket are serialized. A write-out may issue its read only when every earlier write-out of the
same bucket has received its write response, and write-outs of one bucket start in the order in which their lines
were emptied. At the end of pass 1 every non-empty line is written out by a walk over the buffer, which never
writes the buffer in the cycle of an insert, and pass 1 completes when every write response has returned.
Pass 2 issues no read before that. Write-outs of different buckets overlap. Every index read, of a write-out or
of a pass 2 look-up, uses read ID 0, so the answers return in the order of the reads.

Pass 2 look-up
--------------

Pass 2 first passes over anchors whose key was looked up shortly before. The key of an anchor is H[39:8]. A table
of eight entries, each a key, a position and an armed flag, is emptied at the pass start. An anchor at p is passed
over when an armed entry holds its key and p less that entry's position is below 256. Every other anchor goes on
to the sketch and the look-up. It then writes its position into the entry that holds its key and arms it, or,
when no entry holds its key, writes its key and position into the next entry in turn (0 to 7, from 0 at the pass
start) and leaves it unarmed. The flag is needed because the first anchor of a key finds at best its own position
in the index, so the second is the first that can give a candidate. Two hashes that differ only outside bits 39 to
8 share a key, so the first anchor of the second hash can arm the entry and a repeat of the first hash within 256
bytes is then passed over. This happens to about one anchor in 2^29 of random data. On data whose period holds
at most eight keys, each key is so looked up about once in 256 bytes, which keeps the look-ups, the candidate
queue and the fetch contexts free (section Delay line). Nine or more keys in turn within 256 bytes are not
thinned, because each new key takes the entry that the next anchor needs.

The candidates of pass 2 are defined by a sequential rule over a cache of 1,024 sets of 4 ways. The set of an
anchor is b[9:0], and a cache entry holds the check bits, a count and a position. The anchors that the table
passes on and whose count is 2 or more are taken in position order.

* Hit: a way of the set has equal check bits, and the candidate is its position.
* Miss: the bucket's DRAM line is read. Among its entries with the current tag and equal check bits the one with
  the lowest position is taken. If there is none, the position is FFFFFFFF hex, a negative entry.
* The miss fills the lowest empty way, or else the way with the lowest count, ties going to the lowest position
  and then to the lowest way. The filled entry carries the anchor's pass 2 count, and the candidate is the filled
  position.

A negative entry answers later anchors of the same check without another DRAM read, so a repeated anchor that
found no room in a full bucket is not looked up one DRAM latency at a time. A candidate c of anchor p is used only
if c < p, so a negative entry never gives a candidate.

The cache holds only values taken from the DRAM index, which pass 2 does not change. With B of 10 every candidate
is therefore the DRAM lookup of its anchor, whatever the cache holds, and the cache order decides only which
look-ups read DRAM. With B above 10 a set serves several buckets, and a hit may take the entry of another bucket
with equal check bits. With the rules below, the bucket reads of pass 2 are exactly the misses of the sequential
rule. An errored bucket read is the exception. It fills a negative entry, and later anchors of that check in that
set get no candidate until the entry is evicted.

The hardware look-up is a pipeline of five steps. The issue step gives each cycle's slot to a fill, to a replay of
a joined anchor or to a new anchor.

==========  ==============================================================================================
step        action
==========  ==============================================================================================
issue       take the waiting fill, else the picked replay, else the next anchor, or hold
read        address b[9:2] to the four macros of bank b[1:0] (way w of bank k in macro 4k + w), or write the
            victim way of a fill
capture     register the read data of the bank, with only the bank multiplexer after the macros
compare     compare the check bits of the four ways with the read data, choose the victim way
select      join the anchor, or take its hit as final, or queue its miss for the bucket read
==========  ==============================================================================================

A hit returns its position in the fourth cycle after the anchor enters the read step, within the limit of five.
Every anchor takes an entry of the reorder queue, of 2 x ``LANES`` entries rounded up to a power of two (16 at 8
lanes), when it is accepted, and one with a count of 1 or less
takes it already done. The look-up accepts no anchor while the queue is full. Results leave the queue in anchor
order.

An anchor is pending while it is joined, waits for its fill or is replayed. The following rules keep every set in
position order with one outstanding miss.

* Issue does not look at the set. Every anchor with a count of 2 or more reads its set when it is issued.
* At select, an anchor is joined when an older anchor of its set is pending, even if it hit, because it may have
  read the set before that anchor's fill. Otherwise a hit is final and a miss is queued for its bucket read. The
  sets of the older anchors are compared in the compare step from their reorder entries. The anchor at select in
  that cycle has its entry written only at the end of the cycle, so its set is taken from the select step.
* A missing anchor stays pending until its fill reaches select, and only then is its result final. A set therefore
  has one outstanding miss at most, and every look-up of the set that reaches select before the fill is joined.
* The miss table holds the reorder entries of the misses in the order of their bucket reads and has as many
  entries as the reorder queue. Issue reserves no entry. Every miss keeps its reorder entry until its fill reaches
  select, so the reorder queue limits the misses to 16 at 8 lanes.
* Bucket reads carry ID 0, in the range 0 to 7 that the interface gives to index reads, so their data returns in
  the order of the reads and belongs to the oldest outstanding bucket read.
* The fill register takes the read data of one bucket read at a time. It chooses the lowest matching position in
  the two cycles after it claims the data, and the fill is ready in the third. The next read data waits at the port
  until this fill has reached select.
* The victim way is chosen at select from the data that the missing anchor read, and the reorder entry keeps it.
  The set cannot change before its own fill, because every other look-up of the set in between is joined.
* A ready fill takes the slot ahead of replays and new anchors and is written in the read step, so its bank is not
  read in that cycle. No look-up is held back for it, so a look-up of its set can be in the capture, compare or
  select step when the fill is written, at any DRAM latency. That look-up reaches select while the missing anchor
  is still pending, so it is joined and the data that it read is not used.
* A fill reaching select starts a replay episode of its set, and the fill's anchor is done. From the third cycle
  after, the joined anchors of the set are replayed oldest first, ahead of new anchors at issue. An anchor that
  joins the set during the episode is replayed in it too. A replay that misses or is joined again stops the
  replays, and the episode ends when none of its replays is left in the pipeline. Anchors of the set that are
  still joined wait for the fill of the replay that missed.
* A fill waits while an episode of any set is active. Outside an episode it takes the slot in the cycle in which it
  is ready. An episode lasts as long as joined anchors of its set remain, and anchors of the set that keep arriving
  can join it, so the wait of a fill has no fixed bound.

Outside episodes, fills pass at most one every eight cycles, because the next read data is taken only after the
previous fill has reached select. At 8 lanes the reorder queue covers one miss every 19 cycles at 300 cycles of DRAM
latency. At 8 lanes random data gives one anchor every 32 cycles, so about 10 misses are outstanding at that
latency.

Candidates and the verifier
---------------------------

The verifier compares each candidate with the input held in the delay line and extends it to a span. Beat k of a
segment holds positions 16k to 16k + 15. For a candidate X = (p, c) the offset is d = p - c. Position x is equal
when x < N, x >= d, and byte x of the input equals byte x - d of the segment's DRAM copy. Every byte of a candidate
line that arrived with an error response is unequal.

* The window [p-31, p] must be equal in every byte, or X gives no span.
* The span starts at the lowest x from max(p - 159, d) to p - 31 such that [x, p-31) is equal. The span reaches back
  at most 128 bytes before the window and never before position 0 on either side.
* The span ends at the first x > p that is not equal, or at its start plus 1,024, whichever comes first.
* A span that reaches 1,024 bytes while the byte at its end is still equal is closed there, and a continuation
  piece at the same offset starts at its end under the same rule.
* Pieces shorter than 64 bytes are dropped. Earlier pieces of the same candidate stay.

Four comparators (tracks) share the work. Candidates are allocated in anchor order at beat
A = max(p - 159, 0) >> 4, before that beat is compared.

* A track that is busy at beat A and has offset d takes X as a joined candidate, in position order from the lines
  it already holds.
* Otherwise X is dropped when a chain is running at beat A. A chain is the span, with its continuations and
  whatever its length, of an earlier candidate that took a track or joined one and was not dropped at its window
  beat. It is running at beat A when the window beat of its candidate lies before A (p' < 16A) and its end lies
  at 16A or later.
* Otherwise a free track takes X.
* Otherwise X is dropped.

A track is busy from the allocation beat of its first candidate through the last beat of its work, which is the
beat of the end of its last span, or the window beat p >> 4 of a candidate that gave no span. It is free for
allocations at later beats. At its window beat a candidate is also dropped when the span of an earlier candidate,
continuations included and whatever its length, covers the window (start <= p - 31 and end > p). Every one of
these rules is decided by byte position, never by cycle.

A running chain is what the tracks know when beat A - 1 has been compared, because the end of a chain becomes
known only in the beat that holds it. The hardware takes the OR of the four tracks' chain flags, which are
flops. In repeated data every repetition of an anchor that is looked up takes the earliest copy as its candidate and so has a new
offset, a multiple of the period. The rule keeps these candidates from taking tracks and fetching lines, only to
be covered at their window beats. A candidate whose window the running chain would not have reached loses its
span, which costs about 5% of the match bytes of the workload run.

The compare pointer compares beat k only when every anchor with p <= 16k + 174 that the recent-key table passes
on has finished its look-up, or when every such anchor of the segment has. It therefore stays 159 bytes behind every unfinished look-up and never passes the
start of a span whose anchor is still being looked up. It also waits until the candidate lines that it needs are
present.

The candidate pool of 256 lines is striped over the four 64x256 macros so that consecutive lines of a candidate
fall in different macros. Lines are fetched from DRAM with read IDs 8 to 15 in the order of the compare position
that needs them, so the pool never fills with lines that wait behind the one the compare pointer needs. Each
comparator holds its current and next line in flops.

The fetch runs ahead of the compare pointer and cannot know whether a chain will still run at a candidate's
allocation beat. While a chain that has run for 16 compared beats is running, the fetch passes over the start lines
of a queued candidate whose offset no track runs and no fetched candidate shares, and fetches no lines of that
offset. Such a candidate is expected to be dropped by the running-chain rule. While the look-ups lead the compare
pointer by 128 beats or more and no fetched offset waits for its candidate's allocation, the next such candidate is
fetched all the same, start lines included. The chain that follows an edit in a copy is usually on that offset, so
it finds its lines without a rewind. The lead is needed because an offset that waits for allocation holds the fetch
at the look-ups. A joined candidate needs no start lines of its own. If a passed-over candidate takes a free track
instead, the fetch is rewound. Every line already requested is discarded as it arrives, and so is a line that the
pool holds ahead of its beat. Fetching starts again at the compare pointer. Each running offset fetches from the
next line that it needs, and every queued candidate from the compare pointer on is decided again under the pass-over
rule. A rewind costs up to two DRAM latencies and changes no output. While such a chain runs on the only offset
being fetched and the look-ups lead the compare pointer by less than 128 beats, the fetch may also run ahead of the
look-ups, up to the data received, and a candidate that arrives behind the fetch is passed over. With a longer lead
the fetch stays at the look-ups, so that each new offset reaches it at its own beat.

Because of the pass-over and the rewind, which candidate lines are read depends on timing. Error bit 4 reports
every error response, so an error on a line that no compare uses can set it at one DRAM latency and not at
another. The records never depend on it, since a line is unequal only where it is compared.

The kept pieces go to the span resolver in order of their start, ties in order of anchor position and then of
piece number.

Delay line
----------

The delay line is a FIFO of 1,024 beats of 16 bytes over the four 256x128 macros, bank = beat index mod 4. It has
three pointers: the head (write), the compare pointer and the tail (emission). When two of them need one bank in
a cycle, the head write goes first, then the tail read, then the compare read, and the loser waits a cycle. The
input stalls when the FIFO is full.

The tail must stay behind the compare pointer far enough that every span that can end or overlap a literal run is
final before the run's header is written. That takes 2,045 bytes of run, two spans of 1,024 bytes and the backward
reach of 159 bytes, 4,252 bytes or 266 beats. The tail stays at least 272 beats (4,352 bytes) behind the compare
pointer, or at the segment end.

An anchor's look-up, its miss and its line fetch must finish before the compare pointer reaches it. The head can
lead the compare pointer by 1,024 - 272 = 752 beats, which at 8 lanes is 1,504 cycles, against 2 x 300 + 30 = 630
cycles needed at 300 cycles of DRAM latency. This budget holds for anchors far apart, each of which has its
lines fetched. Full rate is promised up to 300 cycles of DRAM latency.

On repeated data the candidates inside a running chain fetch no lines, so the compare pointer waits only for the
lines of the chain itself, which the fetch requests up to 288 beats ahead. A segment made of one block of a few
KiB repeated therefore keeps full rate at 300 cycles of latency.

Data of a short period gives a candidate at every repetition of an anchor. Without the recent-key rule of
section Pass 2 look-up, each of them holds one of the seven fetch contexts from its look-up until its allocation,
so the look-ups stall with seven candidates ahead of the compare pointer, and through the anchor queue so does the
input. The head then leads the compare pointer by a few candidates instead of 752 beats, and the fetch of the
chain's own lines cannot run far enough ahead to hide the latency. The rule leaves one look-up in 256 bytes for
each key, so the periods of 8, 64 and 128 bytes of ``make repeat-rate`` keep full rate. Nine or more keys in turn
within 256 bytes, or eight keys in a period of exactly 256 bytes, which each come back just as the rule lets them
be looked up again, still give a candidate at every repetition and can fall below full rate. The start of such a segment also waits one or two
DRAM latencies, because the first chain starts only when the lines of the first candidates have arrived.

Mixed data, copies of a few hundred bytes to a few KiB within random data, holds several candidates of one copy
in the candidate queue for the whole lead of the delay line. The queue has 16 entries so that such a copy does not
stall the look-ups. Repeated data with an edit in every copy usually keeps full rate because of the offset fetched
ahead of its candidate's allocation, but a segment with about 40 candidates in every 8 KiB copy can still fall
below it, because each candidate's start steps take compare cycles. A
rewind still costs up to two DRAM latencies where a chain ends before the
allocation beat of a candidate whose offset was passed over.

``make repeat-rate`` runs pass 2 at 300 cycles of latency on periods of 8, 64 and 128 bytes, on eight keys in a
256-byte period, on 120 copies within 256 KiB of random data and on 32 copies of an 8 KiB block with one byte
changed in each. All but the eight keys keep full rate.

Span resolver and records
-------------------------

Spans are taken in order of their start. When a span S overlaps the previous surviving span P (S starts before P
ends) and S is strictly longer, P is cut to end where S starts. If P is then shorter than 64 bytes it is dropped,
and S is compared again with the span before P. Otherwise S is cut to start where P ends, and dropped if it is
then shorter than 64 bytes. This repeats until S overlaps nothing. Repeating the comparison is needed for three
overlapping spans, which could otherwise leave two overlapping records.

Every byte of a pass 2 segment is covered exactly once, in position order, by literal and match records. The gaps
between surviving spans become literal runs, cut at 2,045 bytes so that a full run fills 128 words exactly. A
literal header is written when the tail reaches the run. A segment shorter than 32 bytes has no anchors and gives
literals only, and an empty segment gives no record.

The token FIFO's two 256x64 macros share every 128-bit word, so together they make one access a cycle. Words pass
to the output register through a flop bypass while the FIFO is empty. The macros fill only under back-pressure,
and while they hold words the tail pauses so that they drain at one read a cycle.

Configuration, status and errors
--------------------------------

The field layouts are in *Interface of the long-range match preprocessor*. The reaction to every beat is below.
Error bits are sticky until reset or a BIST run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - beat
     - reaction
   * - pass 1 start (opcode 1)
     - Waits for idle, then opens a segment with its tag, B, segment base and index base. Clears the pass 1
       valid flag.
   * - pass 2 start (opcode 2)
     - Waits for idle, then opens a segment and clears the status counters and the pass 1 valid flag. Sets error
       bit 2 when no pass 1 with the same tag has completed since the last pass 2, reset or BIST run. The
       record of tags holds one bit for each of the 256 tags, set when a pass 1 of that tag completes. Every
       pass 2 start clears the whole record, so after several pass 1 segments one pass 2 may take the tag of any
       of them, and a later pass 2 needs a new pass 1 of its tag. Pass 1 segments that wait for their pass 2
       together use different index regions, because a write-out keeps only entries of its own tag.
   * - status request (opcode 3)
     - Waits for idle and for every earlier record, then emits a status record.
   * - BIST run (opcode 4)
     - Waits for idle and until no word waits in the span resolver or on the token port, then runs March C- on
       all 42 macros, ends with a functional reset and the clear sweep.
   * - clear index (opcode 5)
     - Waits for idle, then writes 2^B zero lines from the index base, one write each, and completes when every
       response has returned.
   * - reserved opcode (0, 6 to 15)
     - Dropped, error bit 3.
   * - configuration beat inside a segment
     - Dropped whatever its opcode, error bit 1. Its ``s_axis_tlast`` is ignored and the segment goes on.
   * - data beat outside a segment
     - Dropped, error bit 0.
   * - data beat with ``s_axis_tlast``
     - Closes the segment. Its bytes run from byte 0 up to the first clear ``s_axis_tkeep`` bit, and may be none.
       Other data beats carry 16 bytes whatever their ``s_axis_tkeep``.
   * - DRAM response other than OKAY
     - Error bit 4. A bucket read counts as all zero, a merge read as an empty line, a candidate line as unequal
       in every byte. A write with an error response counts as done.

The status record carries the pass 1 valid flag (set when a pass 1 completes), the tag of the last pass start,
the error bits, the BIST result and four counters of the last pass 2: its anchors that the recent-key table passed on
(those whose count skipped the look-up included), the candidates used (c < p), the match records and the literal records. It also carries the bytes
under the match records of the last pass 2, the sum of their lengths (section Match coverage). The sum is cleared
with the other status counters, by the pass 2 start, by reset and by the functional reset at the end of a BIST
run. It counts each match record as the record leaves the resolver's tail, as the match record counter does, so a
status record carries exactly the records sent before it. The 32-bit sum does not wrap, because it never exceeds
the segment's length, which is under 4 GiB.

Reset
-----

``rst_n`` is synchronous and active low, and it must stay low for at least 16 cycles. It is registered twice. The
first stage resets the port handshake flops, so from the cycle after the first cycle in which ``rst_n`` is sampled
low, ``s_axis_tready`` is low, no AXI valid is raised and ``tok_valid`` is low. The second stage resets the rest.
Two cycles of the minimum pass through the reset stages, and the rest cover the card, which resets the DRAM
port's far side and the LZ stage's input together with the engine, as AXI4 requires. Reset is tested at this
length.

Reset clears every functional state: the pass sequencing, the pass 1 valid flag and the record of tags whose
pass 1 has completed, the error bits, the status counters, the BIST flags and results, the skid buffers and every
queue. After ``rst_n`` rises the clear sweep writes zeros into the sketch, the write-combining buffer and the
bucket cache in 256 cycles, and ``s_axis_tready`` stays low until the sweep has ended, more than 256 cycles after
``rst_n`` rises.
A beat offered in the first cycle after reset waits, with ``s_axis_tvalid`` held, until the sweep ends.

Reset abandons the work in flight. Records not yet taken are lost, and DRAM writes in flight may or may not have
landed, so after a reset during pass 1 the host clears the index region or uses another tag before the next
pass 1. DRAM itself is not reset.

The end of a BIST run raises the same functional reset internally. It clears everything listed above except the
BIST flags and results, then runs the clear sweep. A run therefore starts only when no word waits in the span
resolver or on the token port, so that every record of an earlier beat reaches the LZ stage before the reset.

Memory BIST and scan
--------------------

One controller runs March C- on all 42 macros at once: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1,
w0), up(r0) over 256 addresses. Each collar has 2:1 multiplexers on the macro's enable, write enable, address and
write data, compares the read data with the expected background one cycle after a read, and keeps a sticky fail
flag. Collars of the 64-word macros ignore addresses of 64 and above, which would alias on a good macro.

The controller broadcasts a 13-bit command (clear, valid, write, address, data, compare) through two register
stages to each of four macro groups, so every collar applies it with the same latency.

=====  ==========================================  ========
group  macros                                      flags
=====  ==========================================  ========
0      sketch, bucket cache                        0-7, 16-31
1      delay line, candidate pool                  32-39
2      write-combining buffer                      8-15
3      token FIFO                                  40-41
=====  ==========================================  ========

A run takes one clear cycle, 10 operations on each of 256 addresses (2,560 cycles) and seven cycles of drain, so
``bist_done`` rises about 2,570 cycles after the start, against the limit of 40,000. The functional reset and the
256-cycle clear sweep follow, since the patterns overwrite every macro. ``bist_start`` starts a run in ``bist``
mode, and a BIST configuration beat starts one when the engine is idle. The 42 flags go into the status record,
and ``bist_sel`` selects one onto ``bist_flag``.

All flops become scan flops (``SDFHx1_ASAP7_75t_R``) after the floorplan and are stitched into 16 chains by
location after global placement, with lengths within 10% of each other. Within its sixteenth of the die a chain
takes the flops of one clock net (the root or a clock gate's output) in a row, so that a shift path crosses
between branches of the tree only where the chain moves on to the next net. The kit's scan flop has only an
inverted output, so the chains invert between stages. Clock gates are the kit's ICG behind a wrapper, with the test enable
driven by ``scan_en`` or ``test_mode``. The scan ports stand in the RTL with ``scan_out`` tied low and are
listed as inserted. The spare flops (section Spare cells) are on no chain.

Clocking and modes
------------------

There is one clock, ``clk``, shared with the card fabric, so nothing is asynchronous. It enters on the north
edge and gets one balanced tree. Every macro is clocked through a clock gate in its collar and a BUFx12f beside its
clock pin, and the gate's clock pin hangs on the register tree, through a channel buffer where the tree's nearest
driver stands far from the macros' channel (Macro clock branches below). The tree builder hangs clock gates high in the tree
with short branches below them, so a gate or a leaf whose registers come over 15 ps before the register mean gets
delay buffers in front of its clock input, and a macro over 25 ps before its registers gets them in front of its
clock gate. The port registers, from which the port budgets count, stay within 30 ps of the register mean. One
that stands over 15 ps from it on the routed wires moves to a nearby leaf, and one below a clock gate, which cannot
move, slows its leaf buffer by a threshold of the same size.

Every macro is clocked within 30 ps before and 20 ps after the mean clock arrival of the registers that it
exchanges data with, at SS and at FF, with a clock slew of 60 ps at most. A macro that is clocked late shortens its
read paths by as much, and these have the least margin of the block (448 ps after the 240 ps clock to read data).
It also adds to the 55 ps hold requirement at its inputs, which is met by hold buffers in the channels beside the
pins. An early macro shortens its input paths instead, which have 633 ps, and lengthens its read paths, so the early
side is the wider one. Its 30 ps still leaves 603 ps for the launching flop, the collar multiplexer and the wire of
every input path. The bound is the block's own target and is measured by the project's clock check, because the
sign-off command bounds only the skew at the port registers.

=====  ========  =================================================  ======================================
mode   period    held by case analysis                              timed
=====  ========  =================================================  ======================================
func   709 ps    ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 0    functional paths and BIST runs started
                                                                    by a configuration beat
shift  10 ns     none (test pins timed as ports)                    scan chains, capture, test enables
bist   709 ps    ``bist_mode`` 1, ``test_mode`` 0, ``scan_en`` 0    controller, collars, macros, flags
=====  ========  =================================================  ======================================

A clock gate whose test enable is held at 1 passes no clock in the timer, so the ``shift`` mode leaves
``scan_en`` and ``test_mode`` free and times them as ports, 4 ns outside the block like every other port at the
10 ns clock. The clock then passes every gate, and the shift and capture paths of the gated registers and the
test enables' own trees are timed. The flow repairs timing with the two pins free as well, so that these paths
also get hold repair at the functional clock.

Macro clock gates
~~~~~~~~~~~~~~~~~

A macro draws 1.345 pJ at each clock edge (3.79 mW when clocked in every cycle) against 0.013 pJ at a data pin, so
its clock is gated. The collar's gate (``u_clock_gate``, the kit's ICG behind the clock-gate wrapper) passes
exactly the edges at which the macro's ``ce_in`` is high: its enable is ``ce_in`` itself, the output of the collar
multiplexer, and its test enable is ``scan_en`` or ``test_mode``. The enable therefore comes from the flops that
drive ``ce_in`` in the same cycle, and every access gets its edge.

=========================  ===============================================================================
group                      terms of ``ce_in`` that open the gate
=========================  ===============================================================================
sketch                     row sweep copy, counter write, counter read
write-combining buffer     sweep copy, insert access, flush read or write
bucket cache               sweep copy (every macro), look-up in pass 2, write-out staging and insert
                           staging in pass 1
delay line                 beat write and delayed read
candidate lines            line write from DRAM and compare read
token FIFO                 FIFO read and held write
every collar               BIST command of the collar while ``collar_active``, every edge while
                           ``scan_en`` or ``test_mode`` is 1
=========================  ===============================================================================

The collar's command register, compare and fail flag stay on the free clock. A closed gate leaves the macro's
last read data in place, where the model gives x after an edge with ``ce_in`` low. So every collar carries a
simulation-only assertion that an edge with ``ce_in`` high reached the macro, which is on in every RTL run of the
bench.

The gate latches its enable for the edge at which the macro samples ``ce_in``, but its clock arrives 40 to 55 ps
before the macro's, ahead of the gate and the buffer, and its setup is longer. The enable therefore has up to
48 ps less than ``ce_in`` in the release layout, except at the delay line, where ``ce_in``'s own wire is the
longer. The sign-off times it with the clock-gating check at SS and FF in func and bist. In shift the test
enable holds every gate open. The tree stage takes the gate's clock pin, not the macro's, off the clock before
the tree is built, swaps the gate to the faster ICGx2 in SLVT, places it beside the macro's buffer and hangs it
on the tree, so the macro bound above is measured at the macro pin behind its gate.

The workload budget of 200 mW leaves, after the 150.6 mW that gating cannot reach, about 13 macros clocked in
every cycle. Each group's budget and its share of workload cycles with ``ce_in`` high (run record Workload power
of release 1.0 by part) are given below with the worst setup slack of its gate enables at SS and of its ``ce_in``
pins, from the flow's timing of the release 1.1 layout in func with extracted parasitics (run record Macro clock
gates). The enables' hold slack is 95 ps or more at FF. All are estimates.

=========================  ======  =========  ===========  ===========  ============  ============
group                      macros  mean duty  in every     budget, in   enable setup  ``ce_in``
                                              cycle        every cycle  slack (ps)    setup (ps)
=========================  ======  =========  ===========  ===========  ============  ============
bucket cache               16      2.4%       0.38         3.0          25.6          39.6
sketch                     8       5.1%       0.41         2.0          84.2          132.5
write-combining buffer     8       2.5%       0.20         1.5          29.5          36.3
delay line                 4       12.7%      0.51         2.5          13.2          11.8
candidate lines            4       6.4%       0.26         1.5          62.5          109.2
token FIFO                 2       1.1%       0.02         0.5          139.1         176.1
all                        42      4.2%       1.77         11.0
=========================  ======  =========  ===========  ===========  ============  ============

No group is gated on a wide condition such as a pass, an open segment or a busy unit: the bucket cache alone on
a pass-wide enable would cost about 58 mW.

Macro clock branches
~~~~~~~~~~~~~~~~~~~~

A cell's delay at FF is 0.56 of its delay at SS, while a wire's delay is the same at both corners. A register's
branch from the clock port is 276 ps of cells and 52 ps of wire at SS, and 156 ps of cells and the same 52 ps of
wire at FF (run record Macro clock branches, release 1.1 layout). A macro whose branch carries more wire than its
registers' is therefore later at FF, relative to them, than at SS:

.. code-block:: text

   offset at FF = 0.56 x offset at SS + 0.44 x (wire of the macro's branch - wire of its registers' branches)

The routed repair holds the offset at SS within 26 ps before and 10 ps after the registers. At +10 ps the bound of
20 ps at FF, less 5 ps of margin, allows a branch about 20 ps more wire than its registers' branches, counted over
the whole branch. At -26 ps at SS the early bound of 30 ps at FF allows a branch up to 35 ps less wire, which a
branch behind delay buffers can reach. A wire of length L on M5 into one buffer takes about 0.0017 L² + 0.045 L ps
(L in um), which is 9 ps at 60 um, 21 ps at 100 um and 45 ps at 150 um, so the wire behind the last buffer is kept
to 60 um, and the wire in front of it is counted when its tree net is chosen. The figures are the Elmore delay
r L (c L / 2 + C) of a wire with the platform's M5 values for estimates, r = 19.3 ohm/um and c = 0.1716 fF/um
(``set_layer_rc`` in the ASAP7 platform's ``setRC.tcl`` of OpenROAD-flow-scripts), into C = 2.34 fF, the input of
``BUFx12f_ASAP7_75t_SL`` in the SS library. The tree stage takes them from named settings. The extraction of the
routed layout uses the platform's RC rules instead.

The macros' clock pins face the channels between macro columns, where few tree buffers stand. The gates that face
one channel within 60 um along it therefore share a channel buffer (BUFx12f in SLVT) between them, once any of
them would hang more than 60 um of wire from the driver of its tree net. A longer channel gets a buffer for each
such group. The tree stage hangs that buffer on the tree net, among the gates' own nets and one level above each,
whose arrival plus the foretold wire and buffer delay brings the gates nearest their aim, 5 ps before the
register mean, at SS and at FF alike. That net gets a BUFx12f driver when its own is smaller than BUFx6: in the
first layout with spare cells, three channel buffers hung on one BUFx2, whose net reached 36 fF and a slew of
201 ps at SS, and its whole branch came 75 ps late. With both corners loaded in the flow, the late arrival stands
for SS and the early one for FF. The macro's branch is then the tree down to that net, the channel buffer, at most 60 um of
wire, the gate, and the macro's own buffer, and the routed repair leaves the channel buffer in place. The routed
repair judges each macro on its early arrival as well, and the project's clock check holds the bound at both
corners on the final layout.

The early side of the bound is budgeted above on ``ce_in``. The gate's enable has up to 48 ps less, so a macro
clocked 30 ps early leaves its enable 555 ps for the launching flop, the collar multiplexer and the wire, and the
enable's slack is checked by group on every layout (``make gate-slack``) and by the sign-off's clock-gating check.

Timing budgets
--------------

Timing is closed at SS, 0.63 V and 100 C with 5% OCV, and hold also at FF. Setup uncertainty is 21 ps and hold
uncertainty 8 ps, so a full cycle leaves 688 ps. The kit macros have typical-only views, so in every mode their
delays and the setup and hold checks at their inputs carry a further 10%, and every figure that rests on them is
an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - path
     - outside
     - inside
     - note
   * - input stream, reset and test pins
     - 355 ps
     - 333 ps
     - pin to the first flop
   * - DRAM master
     - 390 ps
     - 298 ps
     - includes ``m_axi_wready`` and ``m_axi_arready`` to the slice load enables
   * - token port
     - 250 ps
     - 438 ps
     - includes ``tok_ready`` to the slice load enables
   * - any port in shift
     - 4 ns
     - 5.98 ns
     - at the 10 ns shift clock
   * - macro clock to read data
     - 
     - 240 ps
     - 218 ps typical plus 10%
   * - macro input setup and hold
     - 
     - 55 ps
     - 50 ps typical plus 10%

Every input except the ready inputs of the sending sides is registered in the flop next to its pin, and every
output comes from a flop, so each port path is one wire and one buffer. ``tok_ready``, ``m_axi_awready``,
``m_axi_wready`` and ``m_axi_arready`` drive the load enable of their output register slice directly, because a
registered ready would allow a transfer only every other cycle. These are the port paths with least margin.

The bucket look-up reads the four macros of a bank and registers the read data behind the bank multiplexer alone,
which leaves 688 - 240 = 448 ps for the wire from the macro pins, the multiplexer and the capture flop's setup.
The compare of 24 check bits per way and the way select each take the next cycle. A macro input leaves 688 - 55 = 633 ps for the launching flop, the collar
multiplexer and the wire. The paths with least margin are the bucket cache read and compare, the collar
multiplexers in front of every macro, the 256-bit paths from the delay line and the candidate pool into the
comparators, and the AXI data paths along the south edge. Hold buffers at the macro inputs are budgeted at two a
pin.

Hold is repaired once the tree is balanced, after global routing, to a margin of 4 ps. The margin covers the
drop of hold slack from global routing to the extracted routed layout, which on release 1.0's ends within 25 ps
of failing was 0.2 ps at the median, 3.9 ps at the first percentile and 9.0 ps at most at FF (3.9 ps at SS). No
hold repair runs after the clock tree, since its placement estimates come before the branches, port registers and
macros are balanced: in release 1.0 that repair left 10,317 of the final 16,402 hold buffers. Every repair mends
only ends that miss their margin.

The port delays count from the register nearest the mean clock arrival, which the constraints pick when they are
read. The repair after global routing and the routed repair therefore read the project's constraints again on
their own wires. The stage's saved constraints keep the register picked on placement estimates before the tree
was balanced, which put the input ends up to 13 ps from where the routed wires put them.

The repair on the routed layout first buffers every net over its slew limit on the extracted wires, with a
margin of 10%, and mends setup misses by threshold and size. From its second round on, a register still short of
setup gets a delay buffer on its own clock pin where the paths that it starts have the buffer's delay and 10 ps to
spare and its data input has that delay and 11 ps of hold to spare. Port registers are left out, so the port
budgets keep their reference. It takes each class of end in turn, with a floor
and a margin: an end within its floor of failing is mended to its margin. The sign-off reads FF hold on its own extraction, which gives the wires
about 7% less capacitance, so each floor stands above the largest gap of its class between the two readings
(``make hold-gap``). An end that the flow reads at its floor then keeps its hold in sign-off. A class whose gap
reaches its floor takes a higher one.

=======================  =====  ======  ==============================================================
class                    floor  margin  largest gap, flow less sign-off, at FF
=======================  =====  ======  ==============================================================
input ports              9 ps   10 ps   7.8 ps (release run of 2248688, floor then 5 ps)
macro inputs             10 ps  11 ps   8.4 ps (layout of 2c614eb, floor then 8 ps)
scan inputs              7 ps   8 ps    4.5 ps (run s3)
registers, one leaf      11 ps  12 ps   0.6 ps (run s3)
registers across leaves  11 ps  12 ps   10.3 ps at a collar's ``compare_next``, 6.0 ps elsewhere (run s3)
=======================  =====  ======  ==============================================================

The repair takes the classes from the highest floor down, because each class is repaired with every end of the
classes before it in view.

The registers' largest gap lies at the collars' ``compare_next`` registers, which the ``func`` mode's case value
of ``bist_mode`` makes faster in sign-off than in the flow, whose constraints leave the test pins free. The two
register classes share one repair, so both take the floor of 11 ps.

Match coverage
--------------

Status word 0, bits 63:32, carry the bytes under the match records of the last pass 2. The field came into the
design as ECO 1 of release 1.3, a change made on release 1.2's routed layout, and is part of the RTL from release
1.4 on, where synthesis maps it with the rest of the resolver's tail.

The sum is one 32-bit register beside the tail's record counters. Its adder is an 11-bit add of the record length
and a 21-bit increment of the carry, enabled on ``do_match`` and not ``blocked``, and cleared on reset and on the
pass 2 start. The path from the tail's length registers through the adder has the whole cycle, 709 ps less 21 ps
of uncertainty. The register reaches ``held_data[63:32]`` through the status word 0 select of the hold
multiplexer, like the other status fields. Synthesis of release 1.3's patched RTL gave the field 32 flops and 188
gates (ECO 1 run record).

Floorplan
---------

The outline is a 1.6:1 rectangle W by H with a notch W/3 wide and 0.4H tall removed at the north-east corner for
the LZ stage's history SRAMs. The core is the L-shaped area that remains, (1 - 2/15) W H = 1.387 H^2. At 62%
starting utilization

   1.387 H^2 = (macro area + cell area) / 0.62.

.. list-table::
   :header-rows: 1
   :widths: 30 25 10 20

   * - macro
     - size (um)
     - count
     - area (um2)
   * - fakeram7_256x32
     - 8.36 x 42
     - 8
     - 2,809
   * - fakeram_256x64
     - 16.72 x 42
     - 26
     - 18,258
   * - fakeram_256x128
     - 16.72 x 84
     - 4
     - 5,618
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 4
     - 6,224
   * - total
     - 
     - 42
     - 32,910

With the plan's 13,000 um2 of cells this gives H = 231 um and W = 370 um. The trial synthesis at 8 lanes gives
17,850 um2 of cells, counting every flop at the size of its scan flop, and with a margin of 2.16 um between die
and core a die of 395.3 by 246.8 um with a notch of 131.8 by 98.7 um. The outline was fixed from the frozen RTL's
area (18,788 um2 of cells counted so) at RTL freeze: a die of 398.952 by 249.480 um with a notch of 133.0 by 99.8 um. The macros then take about 40% of the core.

Macro pins are on M4 at the macro's left edge, so the macros stand in columns, in facing pairs with one mirrored,
around a channel of at least 10 um for pin access and hold buffers. Where rows would be too short for taps they
stand flush with the core edge. The regions follow the data flow.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - region
     - contents
   * - west, lower band
     - input pins and skid buffer, hash lanes, anchor queue, sketch macros
   * - centre of the lower band
     - delay line macros between the input and the verifier, verifier logic
   * - south, centre
     - AXI master next to its pins, candidate pool macros beside the read data path
   * - south-east, under the notch
     - write-combining macros and the write path
   * - north-west, under the north edge
     - bucket cache macros, look-up pipeline, test pins and BIST controller
   * - inner corner of the notch
     - span resolver and the token FIFO macros, facing the token pins

The input stream pins are on the west edge, the DRAM master on the south edge, the token port on the notch's
vertical edge, and the clock, reset, scan and BIST pins on the north edge west of the notch. Nothing is placed or
routed in the notch.

The power grid has M1 and M2 rails, M5 vertical straps over the macros to join their M4 supply pins, M6 and M7
straps, and an M8 and M9 mesh that carries only power, with the block's supply pins on M9. Signals route on M2 to
M7. Static IR drop must stay within 3% of 0.63 V, 18.9 mV, on each rail. The drop analysis takes 3 mW for each
256x128 and 64x256 macro, 2 mW for each 256x64 and 1.5 mW for each 256x32, 88 mW for all 42 or 140 mA at 0.63 V,
and the cells' power from the activity of the workload run. The IR figures rest on these macro powers and are
estimates.

Spare cells
-----------

The layout carries clusters of spare cells, so that a later fix can be made in the metal and via masks alone. A
metal-only fix cannot change a cell's threshold or size, and its likely sites lie on the paths with least margin
(``held_data[62]`` had +4.0 ps at SS in release 1.3, and ECO 1's single OR2 cost 28.8 ps there). The spare logic
is therefore SLVT at x2, and every cluster has the same mix of 20 cells, 2.52 um2 in two rows.

=================  ========================  =====  ========================================================
kind               cell                      count  use
=================  ========================  =====  ========================================================
scan flop          ``SDFHx1_ASAP7_75t_R``    2      a pipeline or state bit, the scan swap's most common flop
inverter           ``INVx2_ASAP7_75t_SL``    2      polarity, and the scan flop's inverted output
buffer             ``BUFx2_ASAP7_75t_SL``    2      a long wire or a fanout split
NAND2, NOR2        ``NAND2x2``, ``NOR2x2``   2, 2   gating, with an inverter for the other polarity
AND2, OR2          ``AND2x2``, ``OR2x2``     1, 1   a term added to a path without a second stage
AOI21, OAI21       ``AOI21x1``, ``OAI21x1``  1, 1   a select or a set and clear term; the kit has no x2
AO22               ``AO22x2_ASAP7_75t_SL``   1      a 2:1 multiplexer
XOR2               ``XOR2x2_ASAP7_75t_SL``   1      a compare bit or a controlled inversion
hold buffer        ``BUFx2_ASAP7_75t_R``     2      hold delay after a fix, the cell of the routed repair
tie                ``TIELOx1``, ``TIEHIx1``  1, 1   constants; every spare input is tied to the TIELO
=================  ========================  =====  ========================================================

A fix should find a cluster within 30 um of its site. Clusters therefore stand at
both ends of each of the 14 channels between macros, 1 um inside it, and on a staggered grid over the standard
cell rows: rows 30 um apart, points 60 um apart along a row and every other row shifted by 30 um, so that every
point of the core lies within 30 um (Manhattan) of a grid point. A grid point within 30 um of an earlier cluster
is passed. Further clusters are then added until every row site lies within 29 um of a cluster's box, sampled
every 2 um. On this floorplan that gives 77 clusters (28 at channel ends, 20 on the grid and 29 more), 1,540
cells and 194.2 um2, about 1% of the cell area. The plan expected 40 to 60. A channel of 84 um with clusters only
at its ends leaves its middle 42 um from both, and the strips of rows between macros use little of each
cluster's reach, so the reach of 30 um takes the larger count, and the count is not cut to the plan's figure.

Clusters are placed by ``flow/spares.tcl`` after the power grid is defined and before global placement, on free
row sites found by query, as FIXED, with their supplies connected and their tie nets dont-touch. Each name gives
the cluster (``spare_c17_nand2_1``, ``spare_c17_tielo``). Outputs are left without a net. The insertion lists
every cell with its master, place, orientation and input nets in ``spares.txt`` of the results folder. The spare
flops take ``clk`` at creation, so that the placed layout has no unclocked register. They are created after
the scan swap, and the stitch leaves them out by their name. The tree stage takes them off the clock before the tree is built, hangs each
on the nearest ungated leaf net after it, at most two a leaf, and only then marks every spare dont-touch. They
are left out of the tree stage's mean register latency and of every balance step.

The scan checks and the scan description leave ``spare_*`` out of the chains by name, and assert that a spare
flop's scan enable and scan input are tied low. The description lists each spare flop as a non-scan cell that
holds a constant. A metal-only fix that uses a spare flop joins it to the chain that passes nearest: the net from
one chain flop's output to the next one's scan input is cut, the spare's scan input takes the first flop's output
and its own output drives the next flop's scan input, and its scan enable moves from the tie net to the nearest
``scan_en`` branch. The chain is then one flop longer and one inversion more, so the scan description is written
again from the netlist, and the chain's shift simulation is run on it. The spare's clock already sits on a leaf
near it, so the hop to and from it is timed like any other shift path.

ECO 1's single OR2 cost 28.8 ps at SS on such a path, so a metal-only fix that puts a spare gate in series
cannot reach an end with less setup slack than about 30 ps. ``make slack-table`` gives the worst setup slack at SS
on the final layout by kind of path, by unit and by region, with the count of ends under 30 ps and their farthest
distance from a cluster. On the layout of run s4 (flow extraction) the families below have such ends, and a fix
on them needs a change of the base layers, or must add its gate beside the path rather than in it.

=============================================  ===========  ================
family, by unit of start and end               worst slack  ends under 30 ps
=============================================  ===========  ================
sketch to sketch, with its macro addresses     2.7 ps       13
hash lanes to hash lanes                       4.5 ps       37
verifier to verifier                           7.5 ps       188
index to index, with the bucket macros         7.7 ps       48
DRAM input ports to the AXI master             9.8 ps       30
span resolver to span resolver                 11.9 ps      26
verifier to a test pin                         22.6 ps      1
span resolver to verifier                      28.4 ps      1
sketch to index                                28.9 ps      1
=============================================  ===========  ================

By kind of path, these ends are register to macro (14 ends, worst 2.7 ps), register to register (292, 4.5 ps),
macro to register (5, 8.0 ps), input port to register (30, 9.8 ps), register to clock gate enable (3, 16.9 ps) and
register to output port (1, 22.6 ps). Every other family, among them the token and stream ports, the
configuration and status logic, BIST and the reset, has 30 ps or more on every end.

``make spares`` checks the final layout against the list: every cell present, with its master, place and
orientation, FIXED and dont-touch, every input on its cluster's tie net driven by the cluster's TIELO alone, no
output with a load, no spare that the list lacks, and the largest distance from a placed standard cell's centre
to the nearest cluster's box within 30 um.

Protocol model checking
-----------------------

The ordering rules of the index were model-checked in Murphi before the RTL of its ordering logic was written,
and the look-up model now follows the rules of the look-up RTL as the section Pass 2 look-up gives them.
``make model`` runs both models with the rumur checker (Debian package rumur) on four threads, outside CI, and
fails when a model finds an error or runs past five minutes. Each model compares the hardware against the
sequential rule of this document, kept beside it in the model state.

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 10 18

   * - model
     - size
     - states
     - time on 4 threads
     - deadlock check
   * - write-out
     - 2 buckets on one buffer line, 2 slots a line, 3 check values, 5 anchors, 3 write-out entries with one read
       ID each, 16 starting DRAM patterns with slots empty or of another tag
     - 17,209,072
     - 67-82 s
     - no state without a move
   * - look-up
     - 2 sets in one bank, 2 ways, 3 check values, counts 2 and 3, 4 anchors, reorder depth 3, 2 miss entries,
       one read ID, one fill register, DRAM answers after any delay from one cycle, random ready on the result
       port
     - 9,840,713
     - 104-118 s
     - no state whose every cycle leaves it unchanged

The write-out model passes its messages through a DRAM that serves reads and writes of different IDs in any
order. It checks that a bucket has one write-out between its read and its write response, that a read or write
response arrives only in a state that expects it, that the first read of pass 2 finds no write outstanding and
every index line equal to the sequential rule slot by slot, that lines without anchors are unchanged, and that
every run completes.

The look-up model is cycle by cycle, with the issue, read, capture, compare and select steps, the reorder queue
and its pending anchors, the miss table, the fill register and the replay episode. It checks that every candidate
equals the sequential rule, that every look-up hits or misses exactly where the sequential rule does, that
results leave in anchor order, that a set has one outstanding miss, that a fill is written only outside an episode
and that no look-up which read its set before a fill of the set is taken as final, that an episode replays no
anchor twice, so that every episode ends, that the cache at the end equals the sequential cache way by way, and
that no state is stuck. A finished segment starts again from an empty cache, as the clear sweep does.

The look-up model leaves out the exact latency of the replay pick. In every cycle of an episode it lets issue take
either the replay or a waiting new anchor, which covers the cycles in which the hardware has no replay picked. It
also leaves out the request pipeline of the bucket reads and the cycles of the fill register, since DRAM may
answer in any cycle after the miss, the wrap of the reorder pointers, since anchors are numbered in arrival
order, and the bypass for the anchor decided at select in the same cycle, since the model knows every anchor's
set from its arrival. With a third set that takes one check value, and 3 miss entries, it explored 13,844,127
states in 221 s, too close to the limit, so it runs at 2 sets.

Each rule of the two sections on the index was broken once in a copy of a model, and the model failed as listed.
The checker's threads search in a different order in each run, so a broken copy can stop at a different error.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - rule broken
     - result
   * - same-bucket serialization released when the write is issued
     - index entry differs: DRAM serves the later read before the earlier write, and the later merge overwrites
       the earlier entries
   * - waiting write-outs of one bucket started in any order
     - index entry differs: a later check value takes the lowest slot and an earlier one is dropped
   * - pass 1 completed at the last write instead of the last response
     - pass 2 reads before every write response
   * - drop of an anchor equal to a write-out in flight removed
     - no error, the final index is the same
   * - no join at select
     - second miss of a set, or in another run a miss where the sequential rule hits
   * - join only behind an anchor that waits for its fill, not behind a joined or replayed one
     - a miss where the sequential rule hits
   * - missing anchor not pending, so look-ups in flight at its fill are not joined
     - second miss of a set
   * - missing anchor done when its read data arrives instead of when its fill reaches select
     - second miss of a set, or in another run a look-up that read its set before the fill is taken as final
   * - replays newest first
     - deadlock: the newest replay is joined behind an older joined anchor, the episode stops, and the anchors
       left joined have no miss outstanding
   * - no replay
     - deadlock
   * - fill written during an episode
     - deadlock: the fill's episode replaces the active one, and an anchor joined to the first set is left
       without a miss
   * - replays not stopped when one misses
     - no error, the next replay is joined behind the new miss and stops the replays
   * - replays stopped neither by a miss nor by a join
     - an anchor is replayed twice in one episode, and the episode does not end

Two decisions came out of the models. A written index line carries zero in every slot without an entry of the
current tag, and the reference model writes lines the same way. Since candidates do not depend on the cache,
a broken look-up order shows only in the number of bucket reads, so the count of pass 2 bucket reads is the
measure of the look-up rules.

The models leave out the datapath (hash, entry fields beyond check, count and position, the lowest position among
several equal entries of a DRAM line), DRAM error responses, clear index, more than one buffer line or cache
bank (they are independent), anchors with counts of 1 or less (they only take a reorder slot), and reset in
mid-pass. ``make model`` checks no liveness beyond the deadlock checks and the look-up model's bound on replays.
A liveness run of the look-up model, requiring that every state can still reach a finished segment, passed at 3
anchors with 690,265 states in 50 s, and a copy without replays failed it. A run at 4 anchors had proved less than
a tenth of its states after six minutes and was stopped.

The counterexamples correspond to these testbench cases.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - rule
     - case and expectation
   * - serialization and start order of one bucket's write-outs
     - One bucket receives five anchors with distinct check values in pass 1, so its line fills and is written
       out and the fifth entry is flushed by a second write-out of the same bucket, under DRAM reordering and AR
       back-pressure. The DRAM line holds the first four check values in position order and no second read of
       it is issued before the first write response.
   * - pass 1 completion
     - Pass 2 starts right after pass 1 with write responses at the highest latency. No bucket read of pass 2 is
       issued before the last write response of pass 1.
   * - join at select, and look-ups of a set in flight when its fill is written
     - Anchors of one hash at most two cycles apart in pass 2, such as a pattern of 16 bytes with one anchor in
       each period. The set is read from DRAM once. When the fill of the first miss is written while anchors of
       the run still arrive, later anchors of the set are in the capture, compare and select steps and are joined.
       The random DRAM latency decides whether a run reaches this, and the testbench does not report it.
   * - replay order
     - A set with a miss outstanding receives two later anchors of a second check value with different counts,
       the lower first. The number of bucket reads equals the reference model's.
   * - misses limited by the reorder queue
     - Random data at 300 cycles of DRAM latency in the workload and latency runs, at full rate.
   * - fill waiting for an episode
     - No case aims at it, and no run reports whether it is reached.
