Design review
=============

The plan was reviewed twice from the requirements and the plan alone, by working concrete cases through it. The first
review (R1 to R8) came before any design work, the second (S1 to S5) after the specification was written. Each row gives
the failing case as found, the fix now in the specification, and the test or run that covers it. The bench runs are
named as in design.json (``test=NAME``). A row whose cover is marked open has no passing test yet.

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
     - The pixel side asks for the committed set after its reset; a frame that starts first falls back (cause 5); a
       copy cut by a ring reset is discarded.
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
     - None yet: creation numbers are not reused, and a frame that needs more than 3,072 falls back with cause 1.
     - ``test=overflow`` shows the fallback (open: listed in signoff/pending)
