Release 1.5, third layout
=========================

The second layout of release 1.5 (commit 2c614eb, ``r19_release.rst``) failed the sign-off's ``clocks`` item, and
pass 2 missed full rate on mixed data, on edited copies and on short periods. The line fetch now keeps a deeper
candidate queue and fetches the next new offset ahead of its allocation, and the routed repair mends register
clock slew and late port registers and ends with threshold swaps. The block is laid out again from synthesis at
release 1.2's outline, pins and port budgets. The runs below were made in working folders with the router's
8 threads. Figures at SS and FF rest on the abstract SRAM models and are estimates.

Rate of pass 2
--------------

On mixed data the eight-entry candidate queue filled with the candidates of one copy, so the look-ups and then the
input stalled. On edited copies the fetch passed over the offset of the chain after each edit, because a chain of
16 compared beats was running, and rewound when that chain took a free track, at about one DRAM latency each
(``r19_release.rst`` gives the counts). The queue now holds 16 entries, and while the look-ups lead the compare
pointer by 128 beats or more the fetch does not pass over the first new offset, so the chain after an edit finds
its lines without a rewind. The queue's head now holds unless a take or an arrival changes it, which keeps the take
off the read addresses of the 16 entries (commit 28b2354). No output rule changes, and the records of every case
are those of the reference model.

``make repeat-rate`` at 300 cycles of DRAM latency, and the workload run, before and after:

.. list-table::
   :header-rows: 1

   * - case
     - commit 2c614eb
     - commit 28b2354
   * - ``repeat_mixed``
     - 2.079 cycles a beat, drain 3,698: BENCH FAIL
     - 2.007 cycles a beat, drain 2,507: BENCH PASS
   * - ``repeat_edits``
     - 2.322, drain 8,834: BENCH FAIL
     - 2.000, drain 2,414: BENCH PASS
   * - ``repeat_periods``
     - 26.8 on the 8-byte period, the run stops there
     - the same
   * - ``workload``
     - drain 2,572, 97,039 match bytes
     - drain 2,172, 97,039 match bytes

The twelve runs of the sign-off's bench list, the model test, the case check and the four-state run of the RTL
passed with the change. The two rate cases are the tests of this repair: both fail on commit 4d20ae4 and on
2c614eb, and pass on 28b2354.

On ten more segments of edited copies, made by the case generator with seeds 1 to 10 and not committed, commit
2c614eb missed full rate on all ten and 28b2354 on four (seeds 3, 4, 6 and 10: 2.095 to 2.191 cycles a beat,
drains 4,547 to 6,497). On those the candidates still keep the 16-entry queue full. Mixed data with seeds 1 to 12
kept full rate before and after. The miss is listed under Known weaknesses in the integration notes.

Short periods still miss. A further change of timing only was tried and is not in the
design: the fetch running up to the delay line's head while it runs ahead of the look-ups, and staying at the
look-ups while they lead by 128 beats, so that a new offset is decided at its own beat. With the bench's stop at
twice the budget turned off it took the 8-byte period from 11.58 to 9.09 cycles a beat and the 64-byte period from
3.13 to 2.93, and left two of the ten edited segments below full rate. Its trial layout (u2 below) ended its third
round at -8.1 ps of setup and was stopped. On the 8-byte period the look-ups stall on the seven fetch contexts for
18,932 of 25,749 cycles, so the lead falls to about 34 beats where 300 cycles need about 165, and every beat
carries two allocations with no compare. Closing it needs a change of the look-up rule, such as no look-up for an
anchor whose hash was looked up within the previous 256 bytes. In the reference model, filtering after the
look-up, that costs nothing on the workload and the rate cases, 4.8% of the match bytes of ``horizon_pop`` and
45% of ``queue_arrival``; it was not simulated in the RTL. A fourth trial, run u3, changed the look-up rule in the reference model and the RTL of a copy, and is not in the
design. In pass 2 a table of four entries, each a key (hash bits 39 to 8), the position of the last anchor of that
key passed on and an armed flag, is cleared at every segment start. An anchor is not looked up when an armed entry
holds its key and lies less than 256 bytes before it. Any other anchor is passed on and rewrites the entry of its
key, which it arms, or else takes the next entry in turn, unarmed. The flag is needed because the first anchor of a
key finds only itself in the index: without it the second, the first that can give a candidate, was skipped, and
``horizon_pop`` lost 37% of its match bytes in the model. With it, all three rate runs and the twelve runs of the
bench list passed in simulation, the 8-byte period at 2.000 cycles a beat with a drain of 3,197, the workload kept
its 97,039 match bytes (drain 2,213), ``horizon_pop`` lost 4.8% and ``queue_arrival`` 51%, and six of the 38 cases
changed. The four edited segments that miss full rate missed it the same way. Its layout missed setup by 60.5 ps
after the routed repair, with a TNS of -10.5 ns, on the path from the table's positions through the compares to the
clock-gate enables of its entries:

.. code-block:: text

   Startpoint: u_hash.u_recent.g_entry[3].entry_position[6]$_DFF_P_
   Endpoint: u_hash.u_recent.g_entry[1].u_gate.u_icg
                                -60.5   slack (VIOLATED)

The table needs its compare registered ahead of the entries' enables before it can be laid out. The miss stands in
the pending list as ``repeat_rate`` with the figure of the release run.

Clock pins
----------

The sign-off's ``clocks`` item failed on the release run of 2c614eb on two counts, and the flow read neither.
Twelve register clock pins stood at 63 to 67 ps of slew at TT against 60: the registers of a leaf that the tree
builder gave a BUFx2 (93 ps at SS), and spare flops up to 90 um from their leaf buffer. And the first register of
scan chain 0, a port register through its scan input, stood 36.9 ps after the port registers' mean against
35.45, on a leaf of five loads whose two spare flops lay 43 um away.

The routed repair now reads the slew of every register clock pin at SS against 60 ps, which bounds it at TT. A
leaf buffer below BUFx10 with a register over the limit takes the BUFx10 of its threshold. A spare flop over the
limit gets a clock buffer beside it, since no path times it. The spare flops on the leaf of a port register over
15 ps late move to the nearest leaf of a large buffer, and a late port register that no leaf took speeds its leaf
buffer and the buffer before it by a larger size of the same threshold (commit 896e4cc). The resized and new
buffers are legalized with every other cell locked, and their nets are routed again.

On a copy of 2c614eb's routed layout the step gave twelve spare flops a clock buffer, moved the two from the scan
register's leaf, and took two leaf buffers to BUFx10, which left the worst register clock slew at 61.5 ps at SS,
on two leaves of BUFx10 and BUFx24 whose registers stood at 51 to 62 ps and had passed the sign-off's bound at TT
on that release run. On trial layout u1 the clock check's worst port register went from 39.4 ps after the
register mean to 15.7 ps: a scan chain's first register on a gated leaf behind a BUFx5 with an input slew of
81 ps, whose leaf buffer and the buffer before it became BUFx12f.

.. code-block:: text

   eco: leaf clknet_leaf_14_u_index__03014_ +38.8 ps late, clkbuf_leaf_14_u_index__03014_ now BUFx12f_ASAP7_75t_SL, +24.7 ps
   eco: leaf clknet_leaf_14_u_index__03014_ +24.7 ps late, clkbuf_3_3__f_u_index__03014_ now BUFx12f_ASAP7_75t_SL, +11.7 ps
   pass: slow: 1068 port registers 310.9 to 337.2 ps, within 15.7 ps of the register mean 321.6 ps (limit 30)
   pass: slow: 42 macros clocked -24.8 to 6.1 ps from their registers, slew 22.3 to 30.6 ps (0 outside +20/-30 ps or over 60 ps)
   pass: fast: 42 macros clocked -13.6 to 14.6 ps from their registers, slew 13.3 to 15.7 ps (0 outside +20/-30 ps or over 60 ps)

Setup after the last round
--------------------------

Each round of the routed repair routes the nets of its resized cells and hold buffers again, and the new wires
can leave one path far short: after the third round on the copy of 2c614eb's layout one endpoint stood at
-40.9 ps, and on the release run of 2c614eb the second round ended at -62.6 ps before the third happened to
recover it. Two threshold swaps, which change no wire, took the first to +2.2 ps in a separate session on its
routed database. The repair now ends with a setup repair by swaps alone where setup is still negative, and reports
the hold classes after it (commit 2248688).

Hold gap
--------

The gap between the routed repair's and the sign-off's FF hold on macro inputs reached 8.38 ps on the release run
of 2c614eb, against the repair's floor of 8 ps for that class. The floor for macro inputs is now 10 ps and their
margin 11 ps (commit 896e4cc).

Trial layouts
-------------

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - synthesized cells
     - WNS after the tree
     - WNS and overflow at global route
     - routed WNS
     - after the routed repair
   * - u1
     - prototype of the 16-entry queue and the offset fetched ahead, flow of 896e4cc
     - 127,271
     - -140.4 ps
     - -95.5 ps, 370 tracks
     - -32.6 ps
     - +0.9 ps, hold +5.8 ps at FF
   * - u2
     - u1 with the head kept in flops and the further change of timing for short periods
     - 126,747
     - -39.0 ps
     - -73.5 ps, 675 tracks
     - -49.5 ps
     - -8.1 ps after the third round's swaps, stopped
   * - u3
     - commit 2248688 with the look-up table of recent anchor keys in the hash lanes
     - 128,980
     - -82.7 ps
     - -113.7 ps, 378 tracks
     - -66.7 ps
     - -60.5 ps, TNS -10.5 ns

Release run
-----------

A clean clone of commit 2248688, with the locked files beside it and an empty ``HOME``, ran ``make signoff`` in 3 h
23 min. It ended with ``make signoff: a check failed``, for the hold gap below. The flow's routed repair ended
after one round at +2.6 ps of setup at SS and +7.1 ps of hold at FF, with 0 routing violations. Its clock step gave
eight spare flops a clock buffer, took five leaf buffers to BUFx10, and sped the gated leaf of a late port register
and the buffer before it to BUFx12f, which left the register clock slew at 59.9 ps at SS. The last threshold swaps
were not needed. The sign-off passed every item:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 2917 s
   PASS  clocks       15 of 15 items passed, 10190 s
           port_skew/func/SS/clk: 0.022569 ns (at most 0.03545), u_index.u_lookup.u_order.g_entry[4].entry_payload[47]$_DFF_P_/CLK at 0.3145, mean 0.2919; 0 of 1068 port registers over
           slew/func/TT: 52.873 ps (at most 60), spare_c44_flop_1/CLK; 0 of 29504 pins over
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS lrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Of the own checks, the flow, clock, constraint, spare, scan shift, four-state, BIST netlist and equivalence checks
and the views check passed. The rate runs missed on the 8-byte period only, as listed above. The hold gap failed
on one input port:

.. code-block:: text

   class             ends    median   1st pct       max     least   here only
   input port         579      2.84      4.69      7.80     -3.51           1
   macro input        549      1.48      4.82      6.25     -2.60           0
   hold gap: input port, largest gap 7.80 ps, floor 5 ps: FAIL

The end is ``u_axi.pin_data[242]``, whose hold the routed repair read at 10.63 ps and the sign-off at 2.83 ps. The
sign-off's hold passed at +4.2 ps at FF, on that same end, so no end misses, but the floor of 5 ps for input ports
no longer covers the gap between the two readings. It stands in the pending list as ``hold_gap``. The floor of
10 ps for macro inputs covered their largest gap, 6.25 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release run of 2c614eb
     - release run of 2248688
   * - sign-off
     - SIGNOFF FAIL on ``clocks``
     - SIGNOFF PASS, 28 items
   * - port registers from their mean at SS (at most 35.45 ps)
     - 36.9 ps
     - 22.6 ps
   * - register clock slew at TT (at most 60 ps)
     - 67.0 ps, 12 pins over
     - 52.9 ps
   * - setup at SS
     - +4.6 ps
     - +11.1 ps; shift +3.58 ns
   * - hold at FF, TT, SS
     - +3.9, +12.1, +19.6 ps
     - +4.2, +8.1, +7.4 ps
   * - workload power at SS (estimate)
     - 156.5 mW
     - 157.8 mW
   * - IR drop
     - 0.62%
     - 0.60%
   * - synthesized cells, registers
     - 123,879, 28,521
     - 128,557, 29,350
   * - design area after the routed repair
     - 55,272 um2
     - 55,744 um2
   * - overflow at global route
     - 190 tracks
     - 648 tracks
   * - hold buffers in the final DEF
     - 3,321
     - 2,529
   * - workload drain, repeated block drain
     - 2,572, 2,307 cycles
     - 2,172, 2,391 cycles

Timing, power and drop rest on the abstract SRAM models and are estimates. ``runs/signoff.csv`` comes from this
run. CI's clean clone of commit 2248688 passed ``.ci/run`` in 50 min beside the release run, with the five
surviving mutants of the previous record.
