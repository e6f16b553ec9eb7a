Aegaeon-DGS plan
================

Aegaeon-DGS is the deghosting region selector of the camera ISP's HDR merge. It finds the regions of a frame where
the short, medium and long exposures disagree (moving objects), picks for each region the exposure that is best exposed
inside it, and blends the frame with that choice, feathered over half a 64-pixel tile. There are two copies in the ISP,
one per HDR pipe. Each is one flat block, ``aegaeon_dgs``, in ASAP7, signed off at 865 MHz and then taken to 900 MHz
by a timing ECO on the routed database. Ports, registers and protocols are in doc/interface.rst.

Function
--------

This section defines every value that the block computes. The reference model (model/dgs_model.py) follows it bit for
bit. Positions are in quads: x is the column (0 to Wq-1) and y the row (0 to Hq-1). ``sat20(v)`` is ``min(v, 2^20-1)``.
All registers named here are the frame's active set (doc/interface.rst, Registers).

Normalization
~~~~~~~~~~~~~

Each raw 12-bit pixel is scaled to the medium exposure's linear scale::

    s_n = sat20((s * GAIN_SHORT) >> 6)
    m_n = m << 4
    l_n = sat20((l * GAIN_LONG) >> 6)

A gain of 1024 is unity, so the medium exposure spans 16 bits of the 20-bit output range.

Mask
~~~~

For each quad and each exposure e (short, medium, long), with raw pixels p0 to p3:

* clipped(e) is 1 when any ``p >= CLIP_LEVEL``;
* dark(e) is 1 when every ``p < DARK_LEVEL``;
* S(e) is the sum of the four normalized pixels (22 bits).

The threshold band is ``b = (m0 + m1 + m2 + m3) >> 10`` (the raw medium sum), and ``T = THRESHOLD[b] << 4``.
The quad is flagged when::

    (!clipped(medium) && !dark(short) && |S(short) - S(medium)| > T) ||
    (!clipped(long) && !dark(medium) && |S(long) - S(medium)| > T)

Regions
~~~~~~~

A region is a set of flagged quads of one frame that are connected through their eight neighbours. Each region has an
area A (its flagged quads) and, for each exposure e, the count C(e) of its quads with clipped(e) and the count D(e)
with dark(e).

Each region's source is chosen from the score ``16 * A - wc * C(e) - wd * D(e)`` for each exposure, with wc the
clipped weight and wd the dark weight of SCORE_WEIGHTS. The highest score wins. Ties prefer medium, then short, then
long. Sources are coded 1 short, 2 medium, 3 long.

The sums are exact while every field of a region stays below 2^17 (a region of fewer than 131,072 quads). Above that
the block keeps each field to 17 bits with a shared scale and rounds with a dither (Accumulators below), so the scores
are estimates whose relative error is below 2^-15 of the area. The reference model keeps exact sums. Tests that reach
the scaled range compare the chosen source with the model's wherever the best score leads the second by more than
1/1024 of ``16 * A``.

Tile map
~~~~~~~~

The frame is cut into tiles of 32 x 32 quads (64 x 64 pixels): tile (tx, ty) holds the quads with ``x >> 5 = tx`` and
``y >> 5 = ty``. There are ``NTX = ceil(Wq/32)`` tile columns and ``NTY = ceil(Hq/32)`` tile rows, and tiles on the
right and bottom edges may be partial. For each tile:

* count is the number of flagged quads in it (0 to 1,024);
* coverage ``v = min(15, (count + 63) >> 6)``, so a tile with any flagged quad has v of at least 1;
* the tile's region is the region of its first labeled quad in raster order (row by row, left to right inside the
  tile), and its source ``src`` is that region's source. A labeled quad is a flagged quad that took a label, so a
  quad refused after cause 0 does not count here.

The tile map names the tile's region by a creation number (Creation numbers below). A region that was merged can have
several, and each of them resolves to the region's source, so the choice between them never shows at the output.

Tile weights
~~~~~~~~~~~~

Each tile has a weight vector (wn, ws, wm, wl) for the nominal merge and the short, medium and long exposures, summing
to 16. A tile with v = 0, and every tile of a frame that falls back, has (16, 0, 0, 0). Otherwise wn = 16 - v and the
weight of the tile's source is v, the other two being 0.

The weights of a quad are interpolated between the four surrounding tile centres, with the ramp squeezed into the
central half of the distance between two centres. Horizontally, with ``qx = x & 31`` and ``tx = x >> 5``::

    if qx < 16: left = max(tx - 1, 0), right = tx,                 d = qx + 16
    else:       left = tx,             right = min(tx + 1, NTX-1), d = qx - 16
    fx = min(16, max(0, d - 8))

and likewise top, bottom and fy from y, ty and NTY. Each quad weight, for each of the four components, is::

    W = (16-fx)*(16-fy)*w[left][top] + fx*(16-fy)*w[right][top]
      + (16-fx)*fy*w[left][bottom] + fx*fy*w[right][bottom]

so the four W of a quad sum to 4,096. A boundary between tiles of different weights thus changes over 16 quads
(32 pixels, half a tile) centred on the boundary.

Nominal merge and blend
~~~~~~~~~~~~~~~~~~~~~~~

For each pixel, with raw medium m and raw long l::

    k     = (l >= CLIP_LEVEL) ? 0 : min(16, (CLIP_LEVEL - l) >> 4)
    mclip = (m >= CLIP_LEVEL)
    E_l   = 16 * Wl + Wn * k
    E_m   = 16 * Wm + (mclip ? 0 : Wn * (16 - k))
    E_s   = 16 * Ws + (mclip ? Wn * (16 - k) : 0)
    out   = (E_s * s_n + E_m * m_n + E_l * l_n + 32768) >> 16

The four E sum to 65,536, so out never passes 2^20-1 and needs no saturation. The nominal merge (the Wn part) thus takes the long exposure where it is well below its clip level and hands over to
the medium one, or to the short one where the medium pixel is clipped, over the last 256 codes below the clip level.

Labels
~~~~~~

The labeler gives each flagged quad a label, a code from 1 to LABELS-1 (0 marks an unflagged quad), and keeps one
root label for each open region. A flagged quad whose neighbours left, up-left, up and up-right are all unflagged (or
outside the frame) starts a new region: it takes a new label and no creation number. At most one merge happens at a
quad, since two different roots can meet only through the left or up-left side and the up-right side with the up
neighbour unflagged.

Label life, stated in the stream's own terms so that the label count never depends on timing:

* a region closes at the end of the first row in which none of its quads lies, and its root label is freed at the
  end of the next row;
* a label that is merged away in row y is freed at the end of row y+1, when no stored row can name it any more;
* every label still open at the end of the last row is closed there, and every label is free before the next frame.

Labels freed at a row end can be taken from the first quad of the next row. The labels exhausted cause (cause 0) is
set when a new region would make more than LABELS - 3 labels live at once. The three labels kept back cover the
prefetch of free labels inside the loop. After cause 0 the frame keeps running but no new region is created, and pass
two of the frame falls back.

Creation numbers
~~~~~~~~~~~~~~~~

A region takes a creation number only when one is asked for. At the first labeled quad of every tile, the labeler asks
for a number for that quad's region as it stands after the quad's own merge. Merges and requests are served in stream
order, a quad's merge before its request:

* A request for a region that has a number leaves it. A region without one takes the next number, counting from 0 in
  each frame in the order in which requests are served.
* When two regions merge and both have numbers, the merged region keeps the smaller one and the larger is linked to
  it. When only one has a number the merged region takes it, and when neither has one it has none.

The numbers are thus a function of the frame alone, as long as the queue drops nothing (cause 2). A region that closes
without a number is named by no tile, and it is not scored.

Only a request takes a new number, a merge never does, and a tile makes at most one request. A frame therefore uses
at most NTX x NTY numbers. With Wq at most 2,048 and Hq at most 1,536, NTX is at most 64 and NTY at most 48, so a
frame uses at most 3,072 numbers (0 to 3,071), which is the size of the creation table, and a frame within 4096 x 3072
can never run out of numbers. No frame gets past that size either, because a commit of a larger size is invalid
(cause 5), a row ends at x = Wq-1 at the latest and a pass ends after row Hq-1. Cause 1 (creation numbers exhausted)
is therefore never set.

The status of a frame gives two counts:

* numbers used, the numbers taken by requests, at most 3,072;
* regions created, the regions that took a label. A region starts at a flagged quad with none of its neighbours left,
  up-left, up and up-right flagged, so no two starting quads are neighbours and each 2 x 2 block of quads holds at
  most one. A frame of 2,048 x 1,536 quads thus creates at most 1,024 x 768 = 786,432 regions, a 20-bit count.

Architecture
------------

Revision 1.1
~~~~~~~~~~~~

Release 1.0 gave every new region a creation number at birth, so a frame of more than 3,072 regions fell back however
few labels were live, a count that isolated noise specks in a full frame easily reach (review S5). Revision 1.1 takes
numbers on demand, at most one for each tile (Creation numbers above). Its own review added the answer path to the
tile builder (N1), two queue entries in one cycle (N2), closes without a number (N3) and a separate 20-bit region
count (N4).

The RTL of revision 1.1 is frozen at commit 6547119. It keeps one registered copy of the pixel reset for every unit,
so that the netlist's registers pair one to one with the RTL's, and it holds three mends of the freeze before it
(3eac573): each configuration transfer carries its own copy of the committed set, so a commit is never lost to the
re-send after a pixel reset; a new label's equivalence table entry reads empty through a flop instead of a clear that
took table cycles; and a frame without a valid set takes every field's reset value. The committed set, the pixel
domain's copy and the frame's active set have no reset of their own, since each is read only under a flag that the
reset clears; that keeps the start utilization on release 1.0's outline within the 54% target after the copy in
transfer added 354 registers (b8724bb). The last step, 6547119, lets a merge whose loser is the survivor of the merge
read just before it skip its loser read, so that a run of merges every second quad no longer fills every equivalence
table cycle: at LABELS = 256 a constructed frame of numbered bars had set cause 2 at b8724bb (Sizes and margins).
Release 1.0's RTL was frozen at commit cbbf4b4.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - unit
     - pass
     - job
   * - ``dgs_frame_ctrl``
     - both
     - input register, pass sequencing, row and column counters, sideband checks, fallback causes, ``pix_in_ready``
   * - ``dgs_normalize``
     - both
     - eight 12 x 16-bit multipliers (short and long), two stages
   * - ``dgs_mask``
     - one
     - clipped and dark bits, sums, threshold band and the flag, one stage
   * - ``dgs_labeler``
     - one
     - the one-cycle labeling loop, per-label root, free and seen flops, row label buffer, label allocation and release,
       tile found bits and number requests
   * - ``dgs_region_accum``
     - one
     - run registers, the four accumulator register files, read-modify-write with forwarding, merge sums, dither
   * - ``dgs_region_close``
     - one
     - merge, request and close queue, equivalence table, number allocation, scores, creation table writes, link sweep
       between the passes
   * - ``dgs_tile_map``
     - both
     - tile counts and the numbers answered for them in pass one, tile entries and sources for the apply unit in pass
       two
   * - ``dgs_apply``
     - two
     - tile weights and interpolation ahead of the pixels, combined weights, blend, saturate, output queue
   * - ``dgs_ring_node``
     - ring
     - ring protocol and the register file
   * - ``dgs_config_cdc``, ``dgs_status_cdc``
     - both
     - toggle handshakes between the register file and the pixel domain

Pass-two pipeline
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - input register (``dgs_frame_ctrl``)
   * - 2, 3
     - normalize multipliers, then saturation
   * - 4
     - k and ``Wn * k`` from the raw long pixel and the quad's W (already interpolated)
   * - 5
     - combined weights E
   * - 6
     - 17 x 20-bit blend multipliers, partial products with E cut at bits 12 and 6
   * - 7
     - sum of the three products and rounding
   * - 8
     - output register, the head of a 10-entry output queue

A quad accepted at edge t is on ``hdr_out_data`` after edge t+7 and can be taken at edge t+8, a latency of 8 cycles
against the cap of 9. The output queue holds every quad in flight, so ``pix_in_ready``, which is a flop loaded from the
queue's free space, falls early enough that back-pressure never loses or repeats a quad. The quad weights W depend only on the position, so the
apply unit fetches the tile entries and interpolates them ahead of the pixels, and they never add to this latency.

The labeler loop
~~~~~~~~~~~~~~~~

The loop from one quad's label to the next quad's label is one cycle. The previous row's labels come from the row
label buffer, read at least 16 cycles ahead, and are translated through the root array, a flop array holding every
label's current root. A merge rewrites every entry that names the losing root in the same cycle, so a stored label is
one lookup away from its root however many merges have happened since it was written. The translation is corrected in
the loop for the merges of the last two cycles, and that correction is the only logic inside it.

The loop corrects only for the previous cycle's merge, because the held neighbour labels are corrected again in every
cycle. When two roots meet, the loop keeps the up-right root and the other one's entries move to it. The merge goes to the
merge and close queue, where the engine settles the two regions' creation numbers and adds the loser's totals to the
survivor's accumulators (Merge and close engine below). At each row end, the roots that close in that row are pushed
into the same queue behind that row's merges, so a close always sees every merge before it, and a label is reused only
after every operation that names it has finished.

The labeler keeps a found bit for each of the 64 tile columns, in flops, and clears them all at the start of each tile
row. A labeled quad whose tile column has its bit clear sets it and pushes a number request into the same queue. The
request carries the quad's label, which is already the survivor of the quad's own merge, the tile column and the parity
of the tile row. The found bit of the loop quad is read from its tile column a cycle ahead and corrected for a request
of the quad before it, so the lookup stays out of the loop.

Merges and requests can't wait, because the loop has moved on, so they enter the queue as they come. A quad that merges
and is its tile's first labeled quad pushes two entries in one cycle, the merge first. Closes wait in the labeler and
enter one a cycle, never in a cycle whose quad could merge or is a tile's first flagged quad, so a close never meets a
merge or a request. The queue holds 32 entries, and closes enter only while fewer than 16 are in use, so 16 are kept
for merges and requests (Sizes and margins gives the worst case). A merge or request that meets a full queue, or a
close not sent by the next row end, sets cause 2. Each row marker checks that the previous row's merges, requests and
closes have all been taken from the queue.

The live-label count includes labels waiting to be freed. After cause 0 a refused quad gets label 0 and counts as
unflagged for its neighbours.

Merge and close engine
~~~~~~~~~~~~~~~~~~~~~~

The engine takes the queue's entries in order. For each root label the equivalence table holds its region's creation
number and a number-valid bit, and a new label's entry reads as no number from its allocation on.

* A request reads its root's entry. A valid number is reused, and otherwise the next number is allocated and written
  back as valid. The number goes to the tile builder with the request's tile column and tile row parity.
* A merge reads the loser's entry, then the survivor's. When both have numbers, the survivor keeps the smaller one and
  the creation table links the larger to it. When only the loser has one, the survivor's entry takes it, and otherwise
  the survivor's entry stays as it is. In every case the loser's totals are added to the survivor's accumulators.
  A merge whose loser is the survivor of the merge read just before it reads only its survivor: the loser registers
  hold the earlier merge's result and follow every engine write to their label, such as a number that a request
  between the two merges gives it. The mark is cleared when its label is taken again, since the label then names a new
  region.
* A close reads its root's entry. A region with a number has its accumulators read and scored, and its source is
  written into that number's creation table entry, as in release 1.0. A region without a number reads no
  accumulators, is not scored and retires at its equivalence table read, so it takes no place in the score queue and
  no close credit.

An entry retires from the queue once its equivalence table read is done and the accumulator feed has passed it. The
feed passes a request at once and a close only after its table read has shown whether the region has a number. The
table reads pause while 14 creation table commands wait or while four of the tile builder's eight answer places are
taken.

The equivalence table has a read and a write port, and a write lands one cycle after it is committed. Two writes share
the port: the number given by a request and the number that a survivor takes from its loser. Values read just before a
recent write are corrected from the last four writes. A new label's entry is not written at all. A flop a label
(``fresh``) is set when the label is allocated and cleared by the engine's first write to the entry, and while it is set
the entry reads as no number. A new label thus costs no table cycle, and the reads never wait for it. Every entry that
names a new label entered the queue after the allocation, so its read sees the flop or, through the history, the
engine's write made since. An allocation also drops the label's writes from the history, which then holds only writes
to the label's present region.

Tile builder
~~~~~~~~~~~~

The tile builder counts each tile's flagged quads segment by segment (a segment is one quad row of one tile) and keeps
each tile column's running count and found bit (a labeled quad seen) in a state word. It keeps these words for two tile
rows, selected by the parity of the tile row, so the tile row whose numbers are still coming in is kept while the next
one starts. It no longer reads the equivalence table.

A number comes from the engine as an answer with the tile column and tile row parity of its request, at no fixed time.
Answers wait in an eight-place buffer and are written into a word of their own for each tile of the two tile rows,
chosen by the answer's column and parity. No segment write touches these words, so a state write can never clear a
number, and because an answer is written alone it needs no read-modify-write and no forwarding into a segment in
flight. The running-state macro has room for these words (Memories).

A tile row's final entries are written once the state of its last quad row is stored and every request that the queue
took for that parity has been written into its number word. The builder counts these per parity, up when the queue
takes a request and down when its answer is written, so a request dropped by a full queue (cause 2) can't hold the
frame. A sequencer then reads each tile's state word and number word while the segments and answers leave the port
free, and writes the final words four tiles at a time. The last tile row is written while the frame closes, and the
frame's closing ends only after it.

Accumulators
~~~~~~~~~~~~

Each label has 128 bits over the four accumulator register files: area and the six counts, 17 bits each, and a shared
4-bit scale. A run of quads with the same label is summed exactly in registers and added to the label's fields when the
label changes. Consecutive updates to one label are forwarded, never read back from the macro. When an addition would
take any field past 17 bits, all seven fields are halved together and the scale goes up by one. Before two operands of
different scales are added, the one of lower scale is shifted down. Every shift right by n adds a dither value below
2^n before shifting, taken from a 16-bit LFSR (x^16 + x^14 + x^13 + x^11 + 1) that steps once for each addition and is
reset to 0xACE1 at the start of each frame, so the expected sum is kept and short runs in a large region still count.
Alignment takes the dither from LFSR bits n-1 to 0 and halving from bit 15. A run is flushed when its label changes and at
every row end, and a run whose label is merged away before its flush is credited to the survivor. Each label has a
record-valid bit, cleared when the label is allocated and set by its first write, so a new label starts from zero.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 20 12 60

   * - count
     - macro
     - words x bits
     - content
   * - 1
     - fakeram_256x64
     - 256 x 64
     - row label buffer: eight 8-bit labels a word, 2,048 quads
   * - 1
     - fakeregfile_64x64
     - 64 x 64
     - equivalence table: 16 bits a label, bits 11:0 its region's creation number, bit 12 number valid
   * - 4
     - fakeregfile_128x64
     - 128 x 64
     - accumulators: 32 bits of each label in each macro, two labels a word
   * - 3
     - fakeram_256x64
     - 768 x 64
     - creation table: 16 bits for each of 3,072 creation numbers: bits 11:0 link, bit 12 linked, bit 13 closed,
       bits 15:14 source
   * - 4
     - fakeram_256x64
     - 1,024 x 64
     - tile map: words 0 to 767 hold four final tile entries each (bits 11:0 creation number, bits 15:12 coverage).
       For the two tile rows in progress, words 768 to 895 hold each tile column's running state and words 896 to
       1,023 each tile's number

The single-port fakeram has no write mask, so an update of one 16-bit entry is a read followed by a write. A zero word is
written when each creation number divisible by four is first given. A merge of two numbered regions writes the larger
number's entry as linked, with the smaller number as its link, and a close of a numbered region writes the source with
the closed bit. In the tile map, a state word holds the count in bits 10:0 and the found bit in bit 11 (words 768 to
831 for even tile rows, 832 to 895 for odd ones), and a number word holds the number in bits 11:0 (words 896 to 959
and 960 to 1,023). The numbers were given words of their own rather than a field of the state word, because the
fourth macro had those words free and an answer written alone needs no read-modify-write.

Between the passes the engine closes every open region, drains the queue and sweeps the creation table in increasing
order. Every link points to a smaller creation number, which the sweep has already resolved, so one pass sets every
entry's source. The tile builder writes the last tile row's final entries at the same time, once the queue has answered
every request, since they need the numbers but not the sources.

Clocks and modes
~~~~~~~~~~~~~~~~

``clk_pix`` has one tree rooted near the west edge, and the macros' clock pins hang on it. Clock gates (ASAP7 ICG,
test enable from ``scan_en``) turn off the pass-one units in pass two, the apply unit in pass one, and both between
frames; they are forced on while the reset is asserted. ``clk_ring`` has a small tree near the west edge.

The trees are built from BUFx12f alone, with leaf clusters of at most 16 registers within 20 um, and are estimated
and routed on M4 to M7. The tree builder would give the macros a tree of their own, clocked ahead of the registers,
so their clock pins are taken off before the tree. Afterwards each macro gets a BUFx12f beside its clock pins, fed
from the net that drives the nearest leaf buffer of its gated clock, which clocks it at the depth of the registers
around it. A leaf whose register pins pass 60 ps of slew at the slow corner is split in two in the same way. No
step adds a buffer stage to one branch alone, so the skew stays that of the tree builder.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``clk_pix``
     - ``clk_ring``
   * - func
     - 0
     - 0
     - 1,156 ps
     - 10 ns
   * - shift
     - 1
     - 1
     - 10 ns
     - 10 ns
   * - capture
     - 0
     - 1
     - 10 ns
     - 10 ns

Every flop is reset synchronously from its domain's synchronized reset, because no ASAP7 scan flop has an
asynchronous reset. Only the three flops that qualify ports (``pix_in_ready``, ``hdr_out_valid``, ``ring_out_valid``)
take the reset asynchronously, each with a scan multiplexer in front so that it stays on a chain. In test mode the
reset synchronizers are bypassed. There are 16 scan chains, chain 15 for the ``clk_ring`` flops and chains 0 to 14
for the ``clk_pix`` flops, balanced to within one flop.

Floorplan
---------

The block is a rectangle with the long edge north, sized by the flow from 54% starting utilization (standard cells,
scan flops included, and macros over the core). At LABELS = 128 the first synthesis gave 13,768 um2 of cells and
6,976 um2 of macros, so the core is 283 x 141 um (39,987 um2, 54.2%). This replaces the plan's first estimate of
220 x 110 um, which assumed 6,000 um2 of cells.

* North strip: the stream datapath. The 233 stream pins lie along the north edge in the switch order, so each Bayer
  lane's input and output registers sit under their own pins.
* South band, 42 um deep (one fakeram_256x64 height): the eight fakeram_256x64 in four facing pairs, flush with the
  south and west core edges. All of a fakeram's pins are on one edge (M4), so the west macro of each pair is mirrored
  and both face the pair's channel. From the west: the tile map (two pairs), then the creation table and the row label
  buffer (two pairs). The core width left over after the macros is shared equally between the four channels and the
  channel west of the register files, which gives 24.5 um channels at this size.
* South-east corner: the five register files in three columns flush with the east and south edges (equivalence table
  alone in the west column, two accumulators in each of the other two), 67.2 um tall at most, pins facing west toward
  the labeler and closer, with 8 um channels between columns.
* West edge: the 106 ring, clock, reset and scan pins, with ``clk_pix`` near the middle of the edge, where its tree is
  rooted.

The power grid has the ASAP7 rails on M1 and M2, straps on M5 and M6 at 5.4 um, and a mesh of M7, M8 and M9 at
10.8 um whose M9 straps are the block's power pins. Each layer is joined to the next where their straps cross, so no via
stack stands alone (the first layout's M5 to M8 stacks broke M6.W.2 and V7.M7.EN.1 and dropped 14%). The cut pitch
of the V6, V7 and V8 arrays is set by hand to the deck's spacing. Each macro is joined from its M4 pins to its own M5
straps and the core's M6 straps, which M7, M8 and M9 cross. Signals route on M2 to M7.

Timing ECO
----------

The 900 MHz revision is made from the database signed off at 865 MHz by rounds of changes on the routed database, at
1,111 ps in mission mode. The RTL, the flow's scripts and the 865 MHz build stay as they are, so ``make`` still
rebuilds the frozen database, and ``make eco`` rebuilds each round from it. Every round is signed off by its own
configuration (signoff/aegaeon_dgs_eco.toml), whose limits equal the base's except for the ``clk_pix`` period of
1.111 ns in ``func``.

What a round may change, and what it must keep:

* Ports, logic (only sizes, threshold voltages and buffers may differ), the clock tree with its root buffers and
  gaters, placement of every existing cell, pins, pin order and outline are kept, and the frozen check compares each
  with the 865 MHz database.
* The power grid is kept. M8 and M9 carry the grid alone, so any round can hold them and the V8 array. M7 carries both
  grid straps and a few signal wires, and M5 and M6 carry straps beside signals, so a round that reroutes a net can
  hold only M8, M9 and V8.
* A round that touches no wire holds every layer, M1 to M9 and V1 to V8, which shows that nothing was rerouted.
* A round touches at most 5% of the instances (cells added, removed, resized or moved, over the placed cells), a goal
  of the ECO's configuration, and the round's script stops before writing anything above that share.
* The list of changed instances (instance, old cell, new cell) is committed for each round, and ``make eco`` fails
  when the rebuilt round differs from it.

.. list-table::
   :header-rows: 1
   :widths: 12 28 20 20 20

   * - round
     - may change
     - setup slack at 1,111 ps, before and after
     - instances touched
     - checks passed
   * - 1 (eco/round1_instances.txt)
     - threshold voltage of placed cells, same footprint and pins; no wire
     - -36.1 ps (73 endpoints, flow timing) to +5.1 ps (sign-off, SS)
     - 264 (251 LVT and 13 RVT to SLVT), 0.24% of 109,639 placed cells
     - frozen with every layer held, equiv, rtl, lvs and the full sign-off (run eco-900-01)

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - derivation
   * - row label buffer
     - 2,048 quads of 8-bit labels = 16,384 bits = 256 words of 64 bits. One word holds eight quads, so a row needs one
       read and one write every eight cycles on the single port, and the read is issued at least 16 cycles ahead.
   * - equivalence table
     - 256 labels x 16 bits = 64 words of 64 bits, written under mask one label at a time, and one ``fresh`` flop a
       label.
   * - accumulators
     - 256 labels x (7 x 17 + 4) bits = 256 x 123 bits in 128 bits a label over four 128 x 64 register files. At
       LABELS = 128 half of the words are used.
   * - creation table
     - 3,072 numbers x 16 bits = 768 words over three 256 x 64 macros. A frame uses at most one number a tile
       (Creation numbers).
   * - tile map
     - 64 x 48 tiles x 16 bits = 768 words, plus 2 x 64 words of running state and 2 x 64 words of tile numbers for
       two tile rows: all 1,024 words.
   * - merge and close queue
     - Merges and requests can't wait. A merge needs the up neighbour unflagged and the up-right one flagged, so the
       next quad can't merge, and merges come at most every second quad. A tile makes one request a tile row, so a
       window of n quads in a row holds at most ceil(n/32) + 1 requests, and a quad can push a merge and a request
       together. The engine takes a merge in two equivalence table reads, or one when its loser is the survivor of the
       merge read just before it, and two accumulator slots (and two creation table cycles when both regions are
       numbered), a request in one read, a numbered close in one read, one accumulator slot and two creation table
       cycles, a numberless close in one read, and a new label in none. Closes stop when 16 entries are in use. The
       stop is registered and sees the queue two cycles late, so closes leave at most 19 entries. A run of merges every
       second quad keeps the accumulator slots exactly busy, and the quads' running sum carries from each loser to its
       survivor, so the run makes no flush. Inside the run a request delays every merge behind it by one cycle, so it
       adds one entry until it is read and half an entry after. A row holds at most LABELS - 4 merges, because each
       removes a root and at most LABELS - 3 labels are live. At LABELS = 128 a run spans at most 247 quads and 9
       requests, so the peak is 19 + 5 + 2 (requests not yet read) = 26 of 32 entries. At LABELS = 256 it spans at
       most 503 quads and 17 requests, a peak of 19 + 9 + 2 = 30 of 32. A stop at 24 would pass 32 at either size.
       Reads that pause for 14 waiting creation table commands add to the backlog as requests do and are not counted
       here. The numbered bars below, where they do pause, peak at 19 entries at either size.
   * - merge and close row time
     - Each row marker needs the merges and requests of the row before, and the closes sent in its own row, taken from
       the queue by then. A merge in row y + 1 at x needs row y unflagged at x and flagged at x + 1, and a close sent in
       row y + 1 needs row y unflagged beside the closed region, so their columns never meet and 2M + C <= Wq for the M
       merges and C closes of row y + 1. A merge at x + 2 or x + 3 after a merge at x has that merge's survivor as its
       loser, since its quad's root reaches row y through x + 1, the earlier merge's up-right quad. In a run of merges
       every second quad each merge after the first thus reads only its survivor, and the run takes half the table
       reads. Isolated specks cost one read a close and none a new label, so rows of 126 specks at 256 quads a row need
       126 reads each. When every region holds a number, three ports set the row time: the accumulator slots (two a
       merge, one a numbered close), the creation table (two cycles a link or a numbered close, and one to clear a word
       at every fourth new number) and the table reads, which pause while 14 commands wait for the creation table. A
       close sent in row y + 1 also needs the columns beside its region unflagged in row y, so a numbered close takes
       about two columns there, as a merge does, and a row's creation table work is about its length Wq at most, plus
       its clears. Each link and each numbered close also uses up a numbered live region, of which there are at most
       LABELS - 3, so at LABELS = 256 only rows up to about 510 quads can be filled. The last close of a row is read,
       and leaves the queue, once at most 13 commands wait before it, so up to 26 cycles of creation table work may
       still be left at the marker. This is a count, not a proof: the work left over from the row before and the order
       of closes among the merges are not bounded here. The frame that it points to is 1,014 x 1,030 pixels, with bars
       one quad wide at the odd columns 1 to 459 down to row 511 and at the even columns 462 to 506 down to row 510, the
       bar at column x starting at row 32j with j = floor((31 - (x mod 32)) / 2), so that it is its tile's first
       labeled quad there and takes a number of its own, and row 512 flagged from column 0 to 460. Its 253 labels are
       all live, the run holds 229 merges that each link two numbers, and 23 numbered closes are sent in row 512: 504
       creation table cycles in a row of 507 quads. With two reads a merge (b8724bb) the run filled every read cycle,
       and one close missed the row marker by one cycle (cause 2). With the chained read (6547119) the last due entry
       leaves the queue 11 cycles before the marker, and 12 to 13 cycles before it when 60 to 250 of the bars close
       instead (``make test-labels-256-bars``, ``make test-bars-mix``; the cycles come from a scratch probe,
       doc/verification.rst). At LABELS = 128 the bars take 251 quads of a row of at least 256 and leave 16 cycles (18
       and 19 with 60 and 110 closing). Mixes of run flushes and merges that keep the accumulators busier than one slot
       a cycle are not ruled out here, and they are left to cause 2 as in release 1.0.
   * - pass-two latency
     - eight registers from the input register to the output register: 8 cycles against the cap of 9, one cycle of
       margin.
   * - closing time
     - at most one close a cycle into the queue, then the sweep at about two cycles a creation number: 5,997 cycles for
       3,000 regions in release 1.0's unit test, under the 9,000 that the interface gives. Revision 1.1 sweeps only the
       numbers used, at most 3,072, and the last tile row's final entries (about four cycles a tile, 256 for 64
       tiles) are written beside the sweep.
   * - throughput
     - one quad a cycle in both passes with no stall inside a pass: 2 x 3,145,728 cycles a full frame plus closing,
       7.0 ms at 900 MHz.
   * - stage budget
     - 1,111 ps at placement for every stage (the 900 MHz period less its margin), with each macro's clock-to-output
       taken as 330 ps (1.5 times the view's 218 ps, the kit's slow-to-typical ratio for a flop). Macro read data meets
       at most a select before its first register, except on three paths: accumulator read data passes the bank
       select, the forwarding choice and the alignment (``dgs_region_accum``), creation table read data passes the
       bank and lane choice into the same macro's write data (``dgs_region_close``), and the tile map's number word
       passes a choice on its way to the final word's register (``dgs_tile_map``). Sign-off times the macros at 1.1
       times their typical view (Integration notes, Open items). Macro timing is an estimate, because the views are
       typical only.
   * - north pins
     - 4 lanes x (36 + 20) + 9 control = 233.
   * - west pins
     - 2 clocks + 2 resets + 2 x 34 ring + 2 test + 2 x 16 scan = 106.
   * - cells
     - 125,651 at LABELS = 256 and 111,303 at LABELS = 128, against the planned estimate of 50,000; LABELS = 128 is
       the nearest. The apply unit (36,435) and the labeler (20,363) are the largest.
