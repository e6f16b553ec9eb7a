Verification
============

The top-level bench (tb/aegaeon_dgs_tb.sv) drives the block only through its ports and compares every output quad and
every frame's status with the reference model's results, which model/gen_cases.py writes into tests/cases/. A status
field that the interface leaves undefined for a frame (NUMBERS after cause 2, for example) is masked out of that
frame's comparison (tests/cases/README.rst). The model (model/dgs_model.py) follows the plan's Function section and
the interface's frame protocol, and model/test_model.py checks it on 20 hand-computed results, six of them on the
numbering of regions. The bench checks protocol rules as it goes: no port accepts a transfer in reset,
``hdr_out_valid`` and its data hold until taken, and every word leaving the ring is a well-formed packet (a downstream
node model).

The reset checks judge ``pix_in_ready``, ``hdr_out_valid`` and ``ring_out_valid``, which must fall as soon as the
reset of their domain is asserted and stay 0 while it is. Each port flop clears through the synchronizer's
asynchronous clear, which in RTL takes two nonblocking updates inside the time step of the assertion. A check in that
time step can therefore read the old value, and a ``#0`` wait does not help, because it resumes ahead of nonblocking
updates. The checks now judge as follows:

* 1 ps after a reset is asserted (the bench's precision, so the first time step after the assertion's own), each
  output of that domain must be 0 and must have fallen no later than the assertion. The time of its last fall is
  recorded, so a clock edge in that time step can't hide a late fall.
* At every falling edge of ``clk_pix`` or ``clk_ring`` after the assertion's time step, the outputs must be 0 while
  the reset is asserted.

Before this, the commit run (seed 1) at the ECO's 1,111 ps period failed once with ``pix_in_ready is 1 while
rst_pix_n is asserted``, at the pixel reset of the step "ring reset 2 ring cycles after a pixel reset". We dumped
the waveform of that run and traced the order of events in the failing time step. The 1 ps precision rounds the
half period, so ``clk_pix`` runs at 1,112 ps with edges every 556 ps.

.. list-table::
   :header-rows: 1

   * - time (ns)
     - event
     - ``rst_pix_n``
     - ``u_reset_sync_pix.stage2``
     - ``pix_in_ready``
   * - 354,212.588
     - ``clk_pix`` rises
     - 1
     - 1
     - 1
   * - 354,213.144
     - ``rst_pix_n`` is asserted
     - 0
     - 1
     - 1
   * - 354,213.144
     - ``clk_pix`` falls, and the edge monitor samples
     - 0
     - 1
     - 1
   * - 354,213.144
     - the synchronizer clears, then the port flop
     - 0
     - 0
     - 0
   * - 354,213.700
     - ``clk_pix`` rises
     - 0
     - 0
     - 0

``pix_in_ready`` fell in the time step of the assertion and was 0 at every later edge of the reset, so the design
met the rule and the failure was a race in the monitor. With the checks above, the bench passes at 1,111 and 1,156 ps.
Copies of the RTL in which one port flop is reset only at the clock, or holds across the first edge after the
assertion, fail the bench for each of the three outputs.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - content
   * - workload
     - three 512 x 80 frames of a smooth scene with moving blobs, clipping and a dark patch, source always valid and
       sink always ready; prints ``FIGURE quads_per_kcycle`` and ``FIGURE apply_latency_cycles``, and gives the
       activity for power
   * - shapes
     - stripes joined into a chain in one row, a comb of 64 bars, staircases, diagonal contacts, label reuse, 128
       specks in a 256-quad row joined and then closed (review R1, S3), a merge's survivor label freed and taken by the
       next merge's loser, and two merges that share a label with five numbers given out between them
   * - numbers
     - labels exhausted (cause 0) with fallback output, 4,224 isolated specks with at most 96 labels live and no
       fallback, read back through NUMBERS and a REGIONS above 4,095, a different first region in each of 128 tiles,
       and number requests placed against the queue traffic around them: a tile's first quad at a merge with neither,
       one or both regions numbered, two requests and two merges in consecutive quads, closes going out as a tile row
       starts, a bar entering a tile from the tile row above, numbered and numberless closes at one row end, more than
       16 numberless closes in a row, and requests in a tile row's last row behind closes (review S5, N1 to N4)
   * - frames
     - back-to-back frames with different settings, the next ``sof`` in the cycle after the last pass-two quad,
       back-pressure across the boundary (review R3)
   * - small
     - the smallest frame, widths and heights that are not multiples of 64, and tile rows of 10 and 11 tiles with a
       region in each of their last three tiles, so that the last tile map word of a tile row is written with one,
       two and three entries
   * - errors
     - row length errors in both passes, early ``sof`` in pass one (at column Wq - 2), waiting and pass two, dropped
       quads, pass two without pass one (review S2), and a committed set made invalid by an odd width, whose pass one
       and pass two alone must run with the reset value of every register, gains, levels, weights and thresholds
       included, not with the invalid set's
   * - resets
     - each reset alone in mid-traffic and both together, at 60 ns and random lengths, from a random start state, and
       a transfer in the first cycle after each reset, taken no earlier than the third ``clk_pix`` edge after
       ``rst_pix_n`` rises (two synchronizer stages, then the ready flop) and no later than the fourth (review R4, S4)
   * - commit
     - each reset swept over every ring cycle of a commit transfer and of a status transfer, and a commit in the
       packet behind a CONTROL read that executes 0 to 36 ring cycles after a pixel reset is asserted, which must
       take effect after a read of busy 0 even when it meets the re-send of the committed set. A row of the new
       width then shows no row length error
   * - ring
     - every packet kind, a ring reset in each cycle of a packet, lone headers and data words, bubbles, reset values
       of every register, a CONTROL read in the packet right behind a commit, which must see busy (review R2)
   * - limits
     - two number requests three rows apart as the first frame after reset, sums near the threshold, two waves of
       bars reaching the same label peak, 1,672 regions of which 14 take a creation number, merges across a tile
       boundary with the tile's number request 1 to 4 quads later, 12 pairs of requests 1 to 6 rows apart, each
       after a frame without flagged quads, a merge whose loser and survivor reads are split by new labels' entry
       clears, a label numbered in one frame and not used in the next, and labels 83 and 125 read from the row
       buffer after a merge, with 125 labels taken
   * - tall
     - one 512 x 1088 frame of 17 tile rows, with regions on both sides of the boundary between tile rows 15 and 16
       and every source and a range of coverages in tile row 16, which the second tile map bank holds
   * - testmode
     - ``test_mode`` = 1: resets act without the synchronizer delay
   * - open
     - a merge and close queue that overflows with number requests in it, cause 2 and fallback output

``numbers`` replaces release 1.0's ``overflow`` run. Its second frame showed the fallback at a frame's 3,073rd region
(cause 1, review S5), which revision 1.1 removes by design, and the specks frame of ``numbers`` now runs without
fallback in its place. The cause 0 frame of ``overflow`` is kept as the first frame of ``numbers``.

Results
-------

From signoff runs with ``--only lock,design,bench,coverage`` (``make bench``) and ``--only mutants`` with the default
draw and with ``--seed 1`` (``make mutants``) on the RTL freeze, commit 6547119 (run in a worktree of it, with 3 and
4 threads). The mutant figures equal those of commit 337af6d (the mends of f75d2ef):

.. list-table::
   :header-rows: 1

   * - figure
     - revision 1.1
     - release 1.0
     - bar
   * - bench runs
     - 12 of 12 pass
     - 12 of 12 pass
     -
   * - quads per 1,000 cycles (workload, lower pass)
     - 1,000
     - 1,000
     - at least 995
   * - pass-two latency, largest over all runs
     - 8 cycles
     - 8 cycles
     - at most 9
   * - lines covered
     - 98.8% (1,521 of 1,540)
     - 98.7%
     - 90%
   * - branches covered
     - 97.0% (740 of 763)
     - 97.1%
     - 90%
   * - mutants caught over all modules, default draw
     - 27 of 30 (one set aside)
     - 28 of 30
     - 26
   * - mutants caught in control logic, default draw
     - 17 of 20
     - 18 of 20
     - 14
   * - mutants caught over all modules, seed 1
     - 26 of 30 (one proved equivalent)
     -
     - 26
   * - mutants caught in control logic, seed 1
     - 18 of 20
     -
     - 14

The ``small`` frames of 10 and 11 tile columns came after release 1.1, on the same RTL. With them, ``make bench``
covers 98.8% of lines (1,521 of 1,540) and 97.1% of branches (741 of 763), and ``make mutants`` gives the mutant
figures of the table again (signoff 1.6d, 6 threads).

The second draw is in ``make mutants`` because it holds the revision's new logic that the default draw leaves out:
the accumulator feed passing a numberless close, the numbered-close flag and the tile builder's answer issue, all
caught. The default draw holds the number counter, the answer bank select and the full-queue check, also caught.
A third draw (seed 2) is not in CI. On commit e31bbfc it caught 20 of 30 over all modules and 15 of 20 in control
logic. Each survivor that can change a defined output in a short run now has a test of its own, and the rerun of the
draw on commit 26171ae shows each of them caught by the run named below.

.. list-table::
   :header-rows: 1
   :widths: 8 42 40 10

   * - mutant
     - change
     - test
     - caught by
   * - 2
     - merge loser's table entry not held between the loser's and the survivor's reads
     - a merge read while new labels' entry clears paused the table reads every second cycle. Since f75d2ef new
       labels no longer pause the reads, and seed 2 has not been drawn again on it
     - limits
   * - 10
     - CONTROL busy never set, so a commit is never refused
     - a CONTROL read in the packet right behind a commit
     - ring
   * - 18
     - first stage of the pixel reset synchronizer never reset
     - ``pix_in_ready`` no earlier than the third ``clk_pix`` edge after ``rst_pix_n`` rises
     - resets
   * - 94
     - column count kept across the first quad of a pass
     - pass one cut by the next ``sof`` at column Wq - 2
     - errors
   * - 96
     - label 83's root moved at every merge
     - labels 83 and 125 read from the row buffer after a merge
     - limits
   * - 97
     - label 83 never free
     - 125 labels taken at a row end, new regions at quads 0, 2 and 4 of the next row
     - limits
   * - 108
     - label 125's root never moved by a merge
     - labels 83 and 125 read from the row buffer after a merge
     - limits
   * - 109
     - label 112 a root from every frame start
     - label 112 numbered in one frame and never allocated in the next
     - limits

On commit 26171ae the draw catches 23 of 30 over all modules (two more proved equivalent), still under the bar of 26,
and 20 of 20 in control logic, so it stays a listed miss. Of its seven survivors, five change no defined output and
two show only in cases outside the bench's time (below). The four new frames add 71,721 cycles to ``limits``
(665,216 in all). The two ``small`` frames of 10 and 11 tile columns add 60,312 cycles to ``small`` (152,985 in
all). The bench's aim is 40 s for all runs together. On this machine, ``signoff run --only bench -j 6`` reported 37.5
and 40.3 s for the twelve runs with those frames (33.5, 37.8 and 41.7 s for the same RTL without them), 42 s in ``.ci/run`` beside the flow, and one after
another on one core they took 34.5 and 35.0 s (27.6 and 28.8 s without them, ``small`` alone 0.8 to 1.2 s). Over
40 s, the signoff command notes that gatesim and mutants run slower; the bench still passes.

Surviving mutants
-----------------

Each survivor was read against the RTL. Those marked open change an output in some case that no bench run reaches.
The numbers of the default draw and of seed 1 are those that signoff 1.6d gives in ``make mutants``.

* Default 2, ``seen_this`` not cleared at a frame start (dgs_labeler): the flag is read only at a row end, and at the
  first row end of a frame every root was allocated in that frame's first row, so a stale flag never changes a close.
* Default 26, the sweep's used flags recomputed in every state (dgs_region_close): the flags are read only in the lane
  state, and their inputs do not change between the latch and lane states, so the values are the same.
* Default 108, the up label's merge correction always taken (dgs_labeler): the corrected label is used only in the
  cycle after a merge with the up neighbour flagged, when it already is the survivor; it differs only after a row
  length error in pass one, where the labels are not defined.
* Default 101 (dgs_frame_ctrl), default 104 and seed 1 97 (dgs_status_cdc), the status word loaded in the wrong
  cycles: the counts it loads are stable from the frame's end until the ring side captures them, so a load one
  cycle early or late carries the same value. It would show only with ``clk_pix`` slower than about half of
  ``clk_ring``, which the specified clocks exclude.
* Seed 1 27, the zero-word slot written at every allocation (dgs_region_close): only the slot that the next push
  will fill is written, and the two-entry list never holds two words, since a zero write takes the creation table's
  port within two cycles and four allocations take at least four. The contents are the same.
* Default 18, the chip enable of creation-table macro 1 inverted: open. Only numbers 1,024 and above use that macro,
  and a frame needs more than 1,024 tiles (about 2.1 million cycles) to reach them, which is outside the bench's time.
  The full-size cases every_number and specks_frame use all 3,072 numbers.
* Seed 1 28, the dither bit of a scaled addition: open. Only regions of 131,072 quads and more are scaled, which only
  the full-size cases reach.
* Seed 1 26, a bit of the row-work count in the cause 2 check: open. No run sets cause 2 on revision 1.1 (see the
  ``open`` row above).
* Seed 1 9, the weight queue's head flag (dgs_fifo in dgs_apply): open, release 1.0 logic.
* Seed 1 109, a label's retire flag held clear, so a label merged away is never freed: open. The live-label limit
  leaves spare labels, and no run needs every label after that label has been merged away.
* Seed 2 23, the oldest write history entry left out of the corrected read (dgs_region_close): a table read issued
  in cycle r sees every write committed up to r-2 and is corrected in cycle r+2, so only the writes committed in
  r-1, r and r+1 can be missing, and the three newer entries hold them. The oldest entry landed before the read, so
  the value is the same. The held loser entry, which waits across stalls, still uses all four entries.
* Seed 2 30, the closing flag always set (dgs_region_close): the sweep starts on the frame end flag, which the
  labeler raises for the last quad of pass one after the frame control has taken that quad and raised the closing
  flag, so the closing flag is always set by then.
* Seed 2 13, bit 4 of the apply unit's quad count left out of the space compare: the count stays at or below 10
  (the space limit of 7 and the three quads that can still be taken after space falls), so bit 4 is always 0.
* Seed 2 20, the write clock of accumulator file 2 inverted: a write lands half a cycle early, which changes only a
  read of the same word issued in the cycle of the write. That read's record is taken from the copy of the previous
  cycle's write in either case, and the word's other label keeps its lane under the write mask.
* Seed 2 14, the frame units' reset copy held inactive: the normalizer's valid bits follow the input register,
  whose own reset clears them within two cycles. The merge engine and tile builder keep running through a pixel
  reset, and are cleared by the next frame's start before they take part in it. What they write into the macros
  meanwhile is written again before the next frame reads it (equivalence entries at allocation, creation entries
  at their first number, tile entries in pass one).
* Seed 2 0, a carry bit of the scaled operand's dither (dgs_region_accum): open. It is used only when the operand is
  shifted down by 4, which needs regions in the scaled range, reached only by the full-size cases.
* Seed 2 29, a bit of the cause counters' saturation compare: open. The counters would stop at 65,531, and 65,531
  frames with one cause are outside the bench's time.

The draws placed no mutant in the logic that f75d2ef changed, so eight mutants of it were made by hand and each run
through all twelve bench runs. Six were caught (the commit never waiting for the re-send, a transfer never marked as
carrying a commit, a new label never marked fresh, the fresh mark never cleared by an engine write, a taken label's
writes kept in the history, the frame control taking the invalid set's gains). Two survive:

* The set in transfer reloaded in every ring cycle (dgs_config_cdc). The pixel side takes the set within about six
  ``clk_pix`` cycles of the toggle, before the next ring edge, so at the specified clocks it takes the same value.
  It would show only with ``clk_pix`` less than six times as fast as ``clk_ring`` (doc/integration.rst, Clocks).
* An engine write winning over the taking of the same label in one cycle (dgs_region_close): open. We found no legal
  frame in which a label is written and taken again in the same cycle, but that is not proved.

Full-size tests
---------------

``make test-large`` regenerates five full-size cases from the model into build/large, streams each through its own
testbench (tests/large/large_frame_tb.sv, ports only) and compares every output quad and the status. Before the runs,
tests/large/region_leads.py recomputes the totals of every region of 2^17 quads or more and fails if the best score
leads by 1/1024 of 16 * A or less, where the plan allows the dithered sums to choose differently from the model's exact
ones. Results of ``make test-large`` on commit e31bbfc (revision 1.1), with release 1.0's cycles (commit cbbf4b4). On
the freeze, 6547119, all five pass again with the same cycle counts:

.. list-table::
   :header-rows: 1

   * - case
     - content
     - cycles, 1.1
     - cycles, 1.0
     - result, 1.1
   * - full_frame
     - 4096 x 3072 scene, 620 regions created, none scaled
     - 6,292,844
     - 6,293,726
     - every quad equal
   * - review_region
     - review R6: a region of 524,288 quads, short leads by 28.6% of 16 * A
     - 1,639,695
     - 1,639,513
     - every quad equal
   * - comb_region
     - review S1: one region of 1,573,888 quads built of one-quad runs below its first row, short leads by 20.0%
     - 6,292,844
     - 6,292,584
     - every quad equal
   * - specks_frame
     - review S5 and N4: 40 isolated specks in every second row of a 4096 x 3072 frame, 30,720 regions with at most
       80 labels live, 3,072 numbers used and no fallback
     - 6,298,008
     -
     - every quad equal, NUMBERS 3,072, REGIONS 30,720
   * - every_number
     - a region of its own as the first flagged quad of each of the 3,072 tiles and a second region lower in the
       tile, so every creation number from 0 to 3,071 is used
     - 6,297,965
     -
     - every quad equal, NUMBERS 3,072, REGIONS 6,144

The first RTL of revision 1.1 passed every bench run but stopped with ``pix_in_ready`` low after pass one of both new
full-size cases. The stall came from a pair of regions whose number requests lie three rows apart, and it showed
only when the label state was as after a reset. That pair is now the first frame of ``limits``.

The full-size runs have no valid gaps or back-pressure, and no case tests the rounding near the 1/1024 limit.

Label limit at LABELS = 256
---------------------------

The bench runs the default build, LABELS = 128, since its runs cannot set parameters. ``make test-labels-256`` builds
the full-size testbench with ``-GLABELS=256``, which it passes to the top, and streams the model's ``labels_256``
case through it (tests/cases, written for LABELS = 256). Its two 512 x 64 frames hold isolated specks in every
second row, 126 a row (252 labels live) and then 127 and 126 in turn (253 live, the limit of LABELS - 3). Each row's
closes meet the next row's new labels in the merge and close queue, so an engine that spends table cycles on new
labels misses the row budget there and sets cause 2. Neither frame may fall back. The build and run take about 30 s
on three cores.

The bars cases keep every label live in bars one quad wide, each the first region of its tile and so numbered, and
join all but 23 of them in one row, a merge every second quad that links two numbers, while the other 23 close.
``make test-labels-256-bars`` failed on the RTL of b8724bb with cause 2 (CAUSES 0x04, 51,320 of 261,105 output quads
differ): each merge took two equivalence table reads, so the run kept the reads busy in every cycle, and one close
was still in the queue at the row marker that ends row 512. On 6547119, where a merge whose loser is the survivor of
the merge before it takes one read, it passes with every output quad equal, and so does ``make
test-labels-128-bars``; both run in CI. ``make test-bars-mix`` (not in CI) runs the same bars with 60, 120, 200 and
250 of them closing at LABELS = 256, and 60 and 110 at LABELS = 128, and passes all six on 6547119. A probe in a
scratch copy of that RTL (not committed) measured the time from the last due entry's exit from the queue to the row
marker that ends row 512: 11 cycles for the 256 bars and 12 to 13 in its four mixes, 16 cycles for the 128 bars and
18 to 19 in its two mixes, with at most 19 queue entries and 15 waiting creation table commands. These frames are
constructions of the worst case that doc/plan.rst (Sizes and margins) argues for; they are not a proof.

Three mutants of the chained read were made by hand and run: the mark never set (``make test-labels-256-bars`` fails
with cause 2), the mark kept when its label is taken again (``test=shapes`` fails in frame 3, a survivor label freed
and taken by a new region that is the next merge's loser) and the loser registers not following a number given to
their label between two chained merges (``test=shapes`` fails in frame 4, five numbers given out between the
merges). All three are caught. The two shapes frames pass on b8724bb as well, which has no chained read.

Tile map final words
--------------------

The last tile map word of a tile row carries one to four entries, as the row has 4k + 1 to 4k + 4 tiles
(rtl/dgs_tile_map.v writes ``final_word`` when the entry in slot 3 or the row's last entry is done). The ``small``
frames of 616 x 64 (10 tiles) and 680 x 70 (11 tiles) end their tile rows in entry 1 and entry 2, and each of their
last three tiles holds a region, so each entry of those words is flagged with its own coverage and source. Two
one-line changes of the entry selects were made by hand and run through all twelve bench runs:

* entry 1's select ``slot == 2'd1`` made ``slot == 2'd0``: ``test=small`` fails in frame 3 (616 x 64), output quad
  900, where the last tile's weights reach the quads beside it. The same change also writes the last entry into
  entry 1 when a tile row ends in entry 0 (4k + 1 tiles); that half can show at no output, because pass two asks
  only for tiles 0 to the frame's last tile column (``fetch_tx`` in rtl/dgs_quad_weights.v stops at
  ``last_tile_x``), and each frame's pass one writes every word of its tile rows before its pass two reads them.
* entry 2's select ``slot == 2'd2`` made ``slot == 2'd1``: ``test=small`` fails in frame 4 (680 x 70), output quad
  1,677.

Tile rows that end in entry 0 (``small``, 520 x 66) and in entry 3 (``small``, 512 x 64) have flagged last tiles
as well (22 and 63 flagged quads in the first tile row).

Gate level and own checks
-------------------------

The signoff command runs every bench run on the synthesized and on the final netlist, from three random starts and
from all ones (24 items, all passed in run route-01). The project's own checks cover what the command leaves out.
Each was seen to fail on a spoiled input in tests/cases/.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - target
     - check
     - result
   * - scan shift through every chain
     - ``make scan-shift``: Verilator on the final netlist, flop models from the kit's Liberty, four segments of
       random, all-zero and all-one data through all 16 chains, each chain's length and polarity traced through
       the netlist from its ``scan_out``
     - see the README for the final database; on the placed database chain 0 holds 796 flops, chains 1 to 14
       795 and chain 15 954, all passed. Spoiled: chains 7 and 12 fail (``make scan-shift-bad``)
   * - no unknown control output after reset
     - ``make xcheck``: Icarus, every flop unknown at start, both resets for exactly 60 ns, 2,600 idle cycles,
       a burst of quads and a STATUS read, on the RTL and on the synthesized netlist
     - 2,938 ``clk_pix`` and 340 ``clk_ring`` cycles, 0 unknown samples on both. A copy without the output queue's
       count reset fails
   * - SLVT share, starting and final utilization
     - ``make figures`` on the floorplan and the final database
     - see the README. 30% SLVT and a 57% start fail on a spoiled copy
   * - clock skew and insertion delay
     - ``make clock-report``: SS and FF each in a session of its own, with the final SPEF, over every register
       and macro clock pin
     - figures only. Fails with no SPEF and with a clock that has no registers

The scan check has no delays, so hold in shift rests on the signoff command's timing of the shift mode. The
four-state check drives idle data inputs to 0, not X, and treats ``hdr_out_sof``, ``hdr_out_eol`` and
``hdr_out_data`` as data that must be known only while ``hdr_out_valid`` is high, since the output queue's head has
no reset. Flat timing across a hierarchy does not apply, because the block is one flat partition.
