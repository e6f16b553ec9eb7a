Aegaeon-DGS interface
=====================

Aegaeon-DGS takes three aligned exposures of an HDR frame, one 2x2 Bayer quad per cycle, and returns the blended
frame on a second stream. This note gives everything that is seen at the ports and in the registers. The values
that the block computes are defined in the Function section of the plan (doc/plan.rst), and the reference model
in model/ follows that section bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 58

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk_pix``
     - in
     - 1
     - west
     - pixel clock, 865 MHz (900 MHz after the timing ECO)
   * - ``clk_ring``
     - in
     - 1
     - west
     - register ring clock, 100 MHz, asynchronous to ``clk_pix``
   * - ``rst_pix_n``
     - in
     - 1
     - west
     - pixel domain reset, active low, asserted asynchronously
   * - ``rst_ring_n``
     - in
     - 1
     - west
     - ring domain reset, active low, asserted asynchronously
   * - ``pix_in_valid``
     - in
     - 1
     - north
     - exposure stream valid
   * - ``pix_in_ready``
     - out
     - 1
     - north
     - exposure stream ready, driven by a flop
   * - ``pix_in_data``
     - in
     - 144
     - north
     - one quad of each exposure (below)
   * - ``pix_in_sof``
     - in
     - 1
     - north
     - first quad of a pass
   * - ``pix_in_eol``
     - in
     - 1
     - north
     - last quad of a row
   * - ``pix_in_pass``
     - in
     - 1
     - north
     - 0 for pass one, 1 for pass two; read only with ``pix_in_sof``
   * - ``hdr_out_valid``
     - out
     - 1
     - north
     - HDR stream valid, driven by a flop
   * - ``hdr_out_ready``
     - in
     - 1
     - north
     - HDR stream ready
   * - ``hdr_out_data``
     - out
     - 80
     - north
     - four 20-bit linear pixels (below)
   * - ``hdr_out_sof``, ``hdr_out_eol``
     - out
     - 1
     - north
     - ``pix_in_sof`` and ``pix_in_eol`` of the pass-two quad, carried with it
   * - ``ring_in_valid``, ``ring_in_sop``
     - in
     - 1
     - west
     - ring word valid, first word of a packet
   * - ``ring_in_data``
     - in
     - 32
     - west
     - ring word from the previous node
   * - ``ring_out_valid``, ``ring_out_sop``
     - out
     - 1
     - west
     - ring word valid (driven by a flop), first word of a packet
   * - ``ring_out_data``
     - out
     - 32
     - west
     - ring word to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - west
     - scan shift enable and test mode, both 0 in mission mode
   * - ``scan_in``
     - in
     - 16
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - west
     - scan chain outputs, tied low in the RTL and connected at scan insertion

The exposure word is ``pix_in_data = {long, medium, short}``, each exposure 48 bits wide
(short in bits 47:0, medium in 95:48, long in 143:96). Inside an exposure the four 12-bit pixels are
Gr (bits 11:0), R (23:12), B (35:24) and Gb (47:36). The output word is Gr (bits 19:0), R (39:20), B (59:40)
and Gb (79:60).

Pin order
---------

The north edge carries 233 pins in the order of the ISP stream switch, from west to east. Each Bayer lane has
its 36 input bits (short, medium, long, each in ascending bit order) followed by its 20 output bits, and the nine
control pins sit between the second and third lane.

.. list-table::
   :header-rows: 1

   * - group
     - pins, west to east
   * - lane Gr
     - ``pix_in_data[0..11]``, ``[48..59]``, ``[96..107]``, ``hdr_out_data[0..19]``
   * - lane R
     - ``pix_in_data[12..23]``, ``[60..71]``, ``[108..119]``, ``hdr_out_data[20..39]``
   * - control
     - ``pix_in_valid``, ``pix_in_ready``, ``pix_in_sof``, ``pix_in_eol``, ``pix_in_pass``,
       ``hdr_out_valid``, ``hdr_out_ready``, ``hdr_out_sof``, ``hdr_out_eol``
   * - lane B
     - ``pix_in_data[24..35]``, ``[72..83]``, ``[120..131]``, ``hdr_out_data[40..59]``
   * - lane Gb
     - ``pix_in_data[36..47]``, ``[84..95]``, ``[132..143]``, ``hdr_out_data[60..79]``

The west edge carries 106 pins, from north to south: ``ring_in_valid``, ``ring_in_sop``, ``ring_in_data[0..31]``,
``ring_out_valid``, ``ring_out_sop``, ``ring_out_data[0..31]``, ``rst_ring_n``, ``clk_ring``, ``clk_pix``,
``rst_pix_n``, ``test_mode``, ``scan_en``, ``scan_in[0..15]``, ``scan_out[0..15]``. The south and east edges
have no pins. The pin script generates both orders from the port list.

Port drivers and loads
----------------------

Every input is taken as driven by ``BUFx4_ASAP7_75t_L`` and every output as loaded with 5 fF. The exposure
inputs arrive 40% of the ``clk_pix`` period after the clock, and the HDR outputs must be valid 45% of the period
before the next edge (``hdr_out_ready`` also arrives at 45%). The ring ports have 5 ns of the 10 ns ring period
outside the block. ``pix_in_data`` and every stream and ring output are registered next to their pins. ``pix_in_valid``,
``pix_in_sof``, ``pix_in_eol`` and ``pix_in_pass`` reach the frame state logic of ``dgs_frame_ctrl``, and
``hdr_out_ready`` the output queue of ``dgs_apply``, before any register. The ring inputs pass through the node's
decoding within their 5 ns before they reach a register, which leaves one cycle of latency through the node.

Frames and passes
-----------------

A frame is W pixels wide and H pixels high, with W from 512 to 4096 and H from 64 to 3072, both even.
It is sent as rows of Wq = W/2 quads and Hq = H/2 rows of quads, twice: pass one (``pix_in_pass`` = 0 on its
first quad) and then pass two (``pix_in_pass`` = 1). ``pix_in_sof`` is 1 on the first quad of each pass and
``pix_in_eol`` on the last quad of each row. Pass one produces no output. Pass two produces exactly one output quad
for each accepted input quad, in order, with the input's ``sof`` and ``eol`` bits.

A quad is accepted at a rising edge of ``clk_pix`` where ``pix_in_valid`` and ``pix_in_ready`` are both 1, and an
output quad is taken where ``hdr_out_valid`` and ``hdr_out_ready`` are both 1. ``pix_in_valid`` may fall at any
time and ``hdr_out_ready`` may be low for any number of cycles. Once ``hdr_out_valid`` is 1 it stays 1, with the
same data, until the quad is taken.

The block steps through these states:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - state
     - ``pix_in_ready``
     - what happens
   * - idle
     - 1
     - A quad with ``sof`` = 1 and ``pass`` = 0 starts a frame in pass one. A quad with ``sof`` = 1 and ``pass`` = 1
       starts a pass two that had no pass one, which falls back (cause 6). A quad without ``sof`` is dropped and
       sets the sideband error.
   * - pass one
     - 1
     - Quads are labelled and counted. The pass ends after the last quad of row Hq-1.
   * - closing
     - 0
     - The open regions are closed and the creation table is resolved, in at most 9,000 cycles.
   * - waiting
     - 1
     - A quad with ``sof`` = 1 and ``pass`` = 1 starts pass two. A quad with ``sof`` = 1 and ``pass`` = 0 ends the
       frame (cause 4) and is held as for an early end. A quad without ``sof`` is dropped and sets the sideband error.
   * - pass two
     - 1, or 0 under back-pressure
     - Every quad is blended and sent. The pass ends after the last quad of row Hq-1.
   * - draining
     - 0
     - The block waits until the apply pipeline and the output register are empty, sends the frame's status to the
       ring domain and returns to idle.

In pass one and pass two the block accepts a quad in every cycle in which ``pix_in_valid`` is 1, except in pass two
under output back-pressure. There ``pix_in_ready`` is 0 after edge t+1 exactly when, at edge t, 8 or more of the quads
accepted before edge t have not been taken (a quad taken at edge t counts as taken). At most 10 quads are thus accepted
and not yet taken, as many as the output queue holds. With the source always valid and the sink always ready,
each pass runs at one quad a cycle, and each pass-two quad appears on the output at most 9 cycles (the design has 8)
after the edge that accepted it.

Row position and errors. The block counts the column x and row y of each quad. A row ends at the quad that has
``eol`` = 1 or at x = Wq-1, whichever comes first. If the two disagree, the row length error (cause 3) is set and
the frame falls back, and counting goes on with the next row. A quad with ``sof`` = 1 in pass one or pass two, or with
``sof`` = 1 and ``pass`` = 0 in waiting, ends the frame early (cause 4): the block holds that quad in its input
register with ``pix_in_ready`` low, finishes the old frame (draining its output in pass two, or discarding its
pass-one state), sends the old frame's status, and then takes the held quad as in idle. Every quad accepted before it
is still delivered once, under the old frame's settings.

Waits. While the block holds a quad or finishes a frame, ``pix_in_ready`` is 0. Counted from edge t, it is 1 again
after edge t+n:

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - wait
     - edge t
     - n
   * - pass two without pass one, from idle
     - accepts its first quad
     - 20
   * - early end in pass one
     - accepts the held quad
     - 65
   * - early end in waiting
     - accepts the held quad
     - at most 7
   * - early end in pass two
     - the old frame's last output quad is taken
     - at most 10
   * - end of a frame after its last row
     - the frame's last output quad is taken
     - 2, or at most 10 after a row length error in pass two

The tile weight fetch runs ahead of the pixels over every position of the frame, so a pass two that a sof or a row
length error ends short of its last position also waits for the tile requests in flight. A held quad that starts a pass
two without pass one adds 20 to its early end. A frame that ends less than six ``clk_ring`` cycles after the one before
it, which only a short pass two without pass one can do, also waits until the ring domain has taken the earlier frame's
status.

Fallback. A frame falls back when any cause below is set in pass one, when its configuration is not valid, or when
its pass two has no pass one. Its pass two then applies the nominal merge alone (plan, Function). A row length error
in pass two applies the nominal merge from that quad to the end of the frame. STATUS reports a frame as fallen back
whenever any of its causes is set. A frame without a valid configuration (cause 5) runs with the register reset values.
After a row length error in pass one, the frame's NUMBERS and REGIONS and its causes 0 to 2 are not defined, because
the labels of the missing quads are not defined. After cause 2, NUMBERS is not defined, because the queue may have
dropped number requests. Every other status field is defined in both cases. NUMBERS of a frame that ends early in pass
one is not defined either, because its status is sent 64 cycles after the early end whether or not every number
request has been served.

A frame within 4096 x 3072 uses at most 3,072 creation numbers (plan, Creation numbers), so the number of regions in a
frame never makes it fall back. A frame of many isolated specks, such as noise, falls back for them only when it needs
more than LABELS - 3 labels live at once (cause 0), however many regions it creates in all.

The sideband error of a frame covers every quad dropped since the previous frame ended.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - cause
     - name
     - set when
   * - 0
     - labels exhausted
     - a new region needs a label while LABELS - 3 labels are live (plan, Labels)
   * - 1
     - creation numbers exhausted
     - never, since a frame within the maximum size needs at most 3,072 numbers. The bit and CAUSE_COUNT1 are kept
       and read 0
   * - 2
     - engine overflow
     - a merge or number request finds the merge and close queue full, or a row's merges, requests and closes are
       not done by the end of the next row
   * - 3
     - row length error
     - ``pix_in_eol`` disagrees with the programmed width
   * - 4
     - early end
     - a pass or the frame ends before its last row, or pass two never starts
   * - 5
     - no configuration
     - pass one starts before the pixel domain holds a valid configuration
   * - 6
     - no pass one
     - pass two starts in idle

Register ring
-------------

The ring links the register nodes of the ISP in a loop driven by the ring master. A packet is two words in
consecutive ``clk_ring`` cycles: a header with ``ring_*_sop`` = 1 and a data word with ``sop`` = 0.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 31
     - write (1) or read (0)
   * - 30
     - done, set by the node that executed the packet
   * - 29:22
     - hop count
   * - 21:8
     - reserved, passed on unchanged
   * - 7:0
     - register address

Every word that the node accepts leaves on ``ring_out_*`` exactly one cycle later. For a header with done = 0 the
node decrements the hop count if it is not zero. If it is zero, the packet is this node's: the node sets done and,
when the data word arrives in the next cycle, executes the packet. A write stores the data word in the register
and forwards it unchanged. A read replaces the data word with the register's value. A header with done = 1 passes
unchanged.

Framing. A header is executed only when a data word (``valid`` = 1, ``sop`` = 0) follows it in the very next cycle.
Otherwise the header is forwarded but nothing is executed. After the node's reset ends it drops every word until it
sees a word with ``sop`` = 1, so a data word whose header was lost is never taken for a header. A word with
``valid`` = 0 is forwarded as a bubble (``ring_out_valid`` = 0).

Registers
---------

All registers live in the ring domain. Configuration is written into staging registers and takes effect in the pixel
domain through a commit. Unused addresses read 0 and ignore writes. Unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x44475311
     - bits 31:8 block identifier (0x444753), bits 7:0 revision (0x11 for revision 1.1, 0x01 in revision 1.0)
   * - 0x01
     - CONTROL
     - RW
     - 0
     - write bit 0 = 1: commit the staging set. Reads: bit 0 busy (a commit that the pixel domain has not yet
       acknowledged), bit 1 committed (a commit has been made since the ring reset)
   * - 0x02
     - FRAME_WIDTH
     - RW
     - 4096
     - bits 12:0, W in pixels
   * - 0x03
     - FRAME_HEIGHT
     - RW
     - 3072
     - bits 11:0, H in pixels
   * - 0x04
     - GAIN_SHORT
     - RW
     - 16384
     - bits 15:0, short-to-medium gain, 1024 = unity
   * - 0x05
     - GAIN_LONG
     - RW
     - 256
     - bits 15:0, long-to-medium gain, 1024 = unity
   * - 0x06
     - CLIP_LEVEL
     - RW
     - 4000
     - bits 11:0, raw level at which a pixel counts as clipped
   * - 0x07
     - DARK_LEVEL
     - RW
     - 64
     - bits 11:0, raw level below which a pixel counts as dark
   * - 0x08
     - SCORE_WEIGHTS
     - RW
     - 0x0810
     - bits 7:0 clipped weight, bits 15:8 dark weight, 16 = 1.0
   * - 0x10 to 0x1F
     - THRESHOLD0 to 15
     - RW
     - 256
     - bits 15:0, disagreement threshold for medium brightness band 0 to 15
   * - 0x20
     - STATUS
     - RO
     - 0
     - bits 15:0 frames ended, bit 16 last frame fell back, bit 17 last frame had a sideband error
   * - 0x21
     - CAUSES
     - RO
     - 0
     - bits 6:0, the fallback causes of the last frame (bit n = cause n)
   * - 0x22 to 0x28
     - CAUSE_COUNT0 to 6
     - RO
     - 0
     - bits 15:0, frames that had cause 0 to 6, saturating at 65,535
   * - 0x29
     - NUMBERS
     - RO
     - 0
     - bits 11:0 creation numbers used by the last frame, bits 23:16 most labels live at once (saturating at 255)
   * - 0x2A
     - REGIONS
     - RO
     - 0
     - bits 19:0 regions created in the last frame

The register set written at 0x02 to 0x1F is the staging set. Writing CONTROL bit 0 while busy reads 0 copies the
staging set into the committed set, and a transfer carries it to the pixel domain. Each transfer takes its own copy of
the committed set when it starts and holds it until the pixel domain acknowledges it. Busy is 1 from the commit until
the pixel domain acknowledges the transfer that carries it, 3 or 4 ``clk_ring`` cycles after the commit, or up to 7 when
the commit waits for the re-send after a pixel reset (below). A read of CONTROL in the packet right behind a commit
therefore returns busy and committed both 1. A commit while busy is 1 is ignored, so software must poll busy first.
While the pixel domain is in reset, busy is 0 and a commit is taken, and the set goes when the pixel domain asks for it
after its reset. The committed set changes only by a commit, and the copy in transfer never changes during its
transfer.
The pixel domain keeps the last set that it received and takes it for a frame at the first quad of pass one. Both
passes of a frame use that set, even if a new set arrives during the frame. STATUS, CAUSES, CAUSE_COUNT, NUMBERS and
REGIONS are updated once at the end of every frame, including frames that end early, in the ring domain, at most 20 ring
cycles after the frame ends. A frame ends when its last output quad is taken or, when it ends early, when
``pix_in_ready`` rises again after the hold.

Where two requests meet on one resource:

* A write to a staging register and a commit in consecutive packets: the commit copies the written value, since the
  node executes packets in ring order.
* A commit while a status transfer is in flight: both complete, and neither waits for the other.
* A read of a status register in the cycle that a status transfer updates it returns either the old or the new set
  of values for that register. The order is free.
* A new committed set that arrives in the pixel domain during a frame is held and used from the next frame on.
* A pixel reset during a transfer discards the transfer. Once the pixel domain asks after its reset, the ring side
  re-sends the committed set, the latest commit included.
* A commit while that re-send is in flight is taken at once, and its own transfer starts once the re-send is
  acknowledged, so the pixel domain receives the re-sent set and then the new one. The re-send does not show as busy.

Resets
------

``rst_pix_n`` and ``rst_ring_n`` are asserted asynchronously and released through a two-stage synchronizer in their
own domain. Each must be held low for at least 60 ns (six ``clk_ring`` cycles), long enough for both synchronizers
of the other domain's handshake to see it and for the pipelines to clear.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_pix_n`` alone
     - ``pix_in_ready`` and ``hdr_out_valid`` fall at once. The frame in progress is abandoned without output or
       status, every label, queue and table state is cleared, the sideband error of quads dropped before the reset
       included, and the pixel domain's copy of the configuration becomes invalid. The handshake state on both sides
       is cleared, so the status of a frame that ended less than 20 ring cycles before may be lost. The ring domain and
       its registers, the committed set included, are untouched. Once the reset ends, the pixel domain asks for the
       committed set, which arrives within 20 ring cycles if a commit has been made. A frame that starts before it
       arrives falls back (cause 5).
   * - ``rst_ring_n`` alone
     - ``ring_out_valid`` falls at once and ring input is dropped. Every register returns to its reset value, the
       committed set becomes invalid and busy clears. A status in transfer is lost. A configuration transfer in flight
       leaves the pixel domain with a whole set, either the one it carries or the copy held before, and the pixel stream
       keeps running with that copy.
   * - both
     - both of the above. After both end, frames fall back (cause 5) until software commits a set.

While a domain is in reset its ports accept nothing: ``pix_in_ready`` is 0 and ``hdr_out_valid`` is 0 under
``rst_pix_n``, and ``ring_out_valid`` is 0 with ring input dropped under ``rst_ring_n``. In the first cycle after a
reset ends a source may offer a transfer, and the block takes it as soon as its ready rises: ``pix_in_ready`` rises at
the second ``clk_pix`` edge after the synchronized reset releases (the third or fourth edge after ``rst_pix_n`` rises,
never earlier), and the ring node takes its first word at the first ``clk_ring`` edge after its synchronized release
(the third or fourth edge after ``rst_ring_n`` rises, never earlier).

In test mode (``test_mode`` = 1) the reset synchronizers are bypassed: with ``scan_en`` = 0, ``pix_in_ready`` is 1 at
the first ``clk_pix`` edge after ``rst_pix_n`` rises, and a ring packet that starts in the first ``clk_ring`` cycle
after ``rst_ring_n`` rises is executed.

A commit of a width or height outside its range, or odd, makes the committed set invalid: the pixel domain then
treats frames as having no valid configuration (cause 5). A pass two with no pass one is held in the input register
until the apply unit has fetched its first tile weights (Waits), and takes the configuration held at its first quad. It
never sets cause 5, and it runs with the register reset values when the pixel domain holds no valid set. Its causes 0
to 2, NUMBERS and REGIONS read 0. STATUS bits 15:0 count frames ended, wrapping at 65,536.
