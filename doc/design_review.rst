Design review
=============

The plan was reviewed twice from the requirements and the plan alone, by working concrete cases through it. The first
review (R1 to R8) came before any design work, the second (S1 to S5) after the specification was written. Revision 1.1
had a review of its own (N1 to N4, below). Each row gives the failing case as found, the fix now in the specification,
and the test or run that covers it. The bench runs are
named as in design.json (``test=NAME``). Every row's tests pass on the RTL freeze 6547119 (doc/verification.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Stripes C, B, A joined A into B and B into C in one row. A stored A label looked up once gives B, whose
       totals already went to C, so C closes early and B is freed while stored labels still name it.
     - critical
     - A flop array holds every label's current root and is rewritten in parallel on each merge, so one lookup
       always gives the root.
     - ``test=shapes``: three stripes, staircase, comb of 64 bars, every output quad against the model
   * - R2
     - A ring reset released between a header and its data word makes the data word decode as a header, and every
       node downstream pairs words wrongly.
     - critical
     - ``sop`` marks a packet's first word; after reset a node drops words until ``sop``, and a header not followed by
       its data word is never executed.
     - ``test=ring``: ring reset in each cycle of a packet, with a downstream node model
   * - R3
     - The next frame's ``sof`` in the cycle after the last pass-two quad gates the apply unit and switches the
       configuration with quads still in the pipeline.
     - major
     - After the last pass-two quad ``pix_in_ready`` stays low until the pipeline and output register are empty.
     - ``test=frames``: back-to-back frames with different settings and back-pressure across the boundary
   * - R4
     - A pixel reset between frames loses the pixel copy of the configuration and nothing sends it again; a ring reset
       during a copy leaves a mix of old and reset bits.
     - major
     - The pixel side asks for the committed set after its reset; a frame that starts first falls back (cause 5); each
       transfer carries its own copy of the set, which a ring reset leaves as it is, so the pixel side keeps a whole set.
     - ``test=resets``: each reset alone, both together, at 60 ns, in each ring cycle of a commit transfer
   * - R5
     - ASAP7 scan flops have no reset and the only reset flop has no scan input, so asynchronously reset flops would
       stay off the chains.
     - major
     - Synchronous resets everywhere; only the three port-qualifying flops keep an asynchronous reset, each with a scan
       multiplexer.
     - scan insertion report and ``make scan-shift`` (16 of 16 chains through the final netlist of both revisions);
       capture mode times ``scan_en`` to every SE pin and clock gate at the test clock (constraints/capture.sdc)
   * - R6
     - A region of 1,024 x 512 quads with medium clipped in 300,000 quads: 17-bit saturating counts tie every score
       and medium wins, where short should.
     - major
     - Seven 17-bit fields with a shared 4-bit scale, halved together, aligned before a merge sum.
     - project test ``make test-large``, case review_region: the source written gives output equal to the model's
   * - R7
     - A column of three register files is 95.2 um tall and runs into the 35 um north strip of a 110 um core.
     - major
     - Three columns of at most two register files.
     - floorplan stage and ``make check-floorplan``
   * - R8
     - Four lanes of 36 input and 20 output bits and nine control pins give 233 north pins, not 232.
     - minor
     - The pin order is generated from the port list, 233 north pins.
     - pin placement and ``make check-floorplan``
   * - S1
     - Once a region passes 131,071 quads its fields are halved, and a one-quad run shifted to scale 1 adds nothing,
       so most of a region of one-quad runs is ignored and the wrong source can win.
     - major
     - Every shift right adds a dither value from an LFSR first, so the expected sum is kept.
     - project test ``make test-large``, case comb_region: one region of 1,573,888 quads, output equal to the model's
   * - S2
     - Upstream abandons pass two after 1,000 quads and sends the next frame's ``sof``; the apply unit is gated off with
       accepted quads inside, which are lost or sent again.
     - major
     - An unexpected ``sof`` is held in the input register with ``pix_in_ready`` low until the old frame has drained.
     - ``test=errors``: early ``sof`` in pass one and in pass two
   * - S3
     - Rows of 256 quads, 128 regions joined by one full row and closed by an empty row: 25 merges are still queued
       when the survivor closes, so the closer scores part of the totals and the freed labels are reused too early.
     - major
     - Merges and closes share one ordered queue with a marker at each row end; labels are freed by the stream rules
       only after the queued work, and a row's work not done by the end of the next row sets cause 2.
     - ``test=shapes``
   * - S4
     - Staging holds a half-written set when ``rst_pix_n`` is pulsed; the only ring-side copy is staging, so the pixel
       side receives settings that were never committed.
     - major
     - A committed set in the ring domain, loaded only by a commit and held during transfers, serves every transfer.
     - ``test=resets``: staging written but not committed before a pixel reset
   * - S5
     - 3,073 isolated noise specks in a frame use up the creation numbers, and the whole frame falls back although only
       a few labels are ever live.
     - major
     - Revision 1.1 numbers a region only when it first becomes a tile's region, so a frame uses at most one number
       a tile, 3,072 in all, and cause 1 is never set.
     - ``test=numbers``: 4,224 isolated specks without fallback. Project test ``make test-large``, case specks_frame:
       30,720 regions, every output quad against the model

Revision 1.1 review
-------------------

Revision 1.1 takes creation numbers on demand (plan, Creation numbers), which fixes S5. It was reviewed from the
requirements, the plan and the 1.0 specification and RTL, in the same way as the plan. The counting bound (one request
a tile and none a merge, so at most 3,072 numbers) and the one-pass link sweep held. The faults found are below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - Quad (162, 64) is the first flagged quad of tile (5, 2), as whenever a region enters a tile from the tile row
       above. Its number is answered into the running state, then the segment's state write, which starts from zero
       in a tile row's first quad row, clears it, and the final entry has coverage but no number. An answer that comes
       after the final entry is written, or in row 32, lands on tile (0, 1), because only the column came back. Pass
       two blends wrongly and no cause is set.
     - critical
     - The answer carries the tile column and the tile row's parity. The tile builder keeps the running state of two
       tile rows and each tile's number in a word of its own, which no segment write touches, and writes a tile
       row's final entries only after every request of that tile row has been answered, the last tile row's while the
       frame closes.
     - ``test=numbers``: a bar entering a tile from above at quad (162, 64), and requests in the last rows of tile
       rows 0, 3 and 4 behind closes, with other sources in the tile row below
   * - N2
     - The closes of row 62's specks go out at the start of row 64 while quad (3, 64) is the first flagged quad of
       tile (0, 2), so a close and a request meet, and a queue built as in 1.0 sets cause 2. Stripes in columns 30,
       32 and 34 joined in row 64 give a request, a merge, a request and a merge in four consecutive quads.
     - major
     - The queue takes a merge and a request in one cycle, merge first. No close is sent in a cycle whose quad could
       merge or is a tile's first flagged quad, and requests count with merges against the entries kept for merges.
     - ``test=numbers``: the closes of row 62's specks against a request at quad (3, 64), and a request, a merge, a
       request and a merge in consecutive quads of row 96
   * - N3
     - Specks Q1 (number 0), Q2 (no number) and P (number 1) close in one row. The numberless close pushes a score that
       no creation-table write takes, so P's write takes Q2's score and tile (1, 0) gets the wrong source. After 16
       such closes the close credits run out and cause 2 follows.
     - major
     - A close of a region without a number reads no accumulators, is not scored and retires at its equivalence
       table read.
     - ``test=numbers``: specks Q1, Q2 and P closing at one row end, and more than 16 numberless closes at every row end
       of the specks frame
   * - N4
     - Forty specks in every other row of a 4096 x 3072 frame make 30,720 regions with at most 80 labels live. The
       12-bit count reads 2,048, and the model truncated it alike.
     - minor
     - Creation numbers used (NUMBERS, 0x29) and regions created (REGIONS, 0x2A, 20 bits) are separate status
       fields.
     - ``test=numbers``: REGIONS of 4,224 read back. Project test ``make test-large``, case specks_frame: 30,720
