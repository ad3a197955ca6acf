=====================================
Non-temporal write path specification
=====================================

The non-temporal write path is the host write path of a CXL Type-2
accelerator, built in ASAP7 for a 1.06 GHz core clock. Host full-line writes
to device memory skip the device-cache fill. Each write goes into the write
buffer of one of eight slices, one slice per device-memory channel. A slice
merges writes to the same line, makes sure that the page is host-biased before
the line leaves, and drains the line to its memory controller with SEC-DED
check bytes. Where the page is still device-biased, the slice flips it to host
bias and has the device cache invalidate its copy first.

The top (``ntw_top``) steers writes and device reads to the slices, returns
completions to the CXL controller, merges the slices' invalidates toward the
device cache and holds the control registers on AXI4-Lite. It also carries the
CXL controller's 560-bit cache-response bus across the die, and it hosts the
analog team's thermal and droop sensor at the chip's hot spot.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Kind
     - Instances
     - Planned cells
     - Signal routing
   * - ``ntw_slice``
     - hardened partition
     - ``u_slice0`` to ``u_slice7``
     - 25,000 each
     - M1 to M5
   * - ``ntw_top``
     - top
     - 1
     - 16,000 of its own
     - M1 to M7, with M8 and M9 for power

The slice takes no parameter override at the top. Its one sizing parameter is
``TRACKER_DEPTH``, which may lie anywhere from 16 to 48. It is set to 16, the
value that comes nearest the planned 25,000 cells: the first synthesis at the
slow corner gave 28,114 cells a slice at 16, 31,065 at 32 and 35,098 at 48
(run S01 in the run records). The shared
constants are in the package ``ntw_pkg``: 32 merge-buffer entries, 4 tags per
entry, a completion queue of 4 and an invalidate queue of 2 per slice at the
top, and the refill read id 127.

The ports, protocols, registers and the outcome wherever requests meet on one
address or resource are specified in the document *Interface*. This document
describes how the design works and how it is built.


Operation
=========

A write to a host-biased page
-----------------------------

A write is taken at the west edge when ``ing_valid`` and ``ing_ready`` are both
high. The port register steers it by ``addr[14:12]``, so consecutive 4 KB
pages go to consecutive slices. The write passes the fan-out register of its
column pair and enters the slice's input register. From there it drives the
address of both bias-cache ways and the match against the 32 merge-buffer
entries in the same cycle.

If a waiting entry holds the same line, the write merges into it. Its data
overwrites the entry's two rows, its tag joins the entry's tag list and its
credit goes back to the top without waiting for the drain. Otherwise the write
takes a free entry. The line data is kept in four 64x64 register files as two
256-bit rows, and a line takes two cycles to write.

In the next cycle the bias cache answers. On a host-biased hit the entry is
marked bias ok, and once both rows of its last write are in it can drain. The
drain takes the oldest drainable entry, reads its rows, adds a check byte to
each 64-bit word and sends the line to the memory controller in two 288-bit
beats. When the controller accepts the second beat, every tag of the entry is
queued for completion and the entry is freed. The top merges the completion
queues of all eight slices into the single ``cpl_`` port, one tag per cycle.

A write to a device-biased page
-------------------------------

A device-biased hit starts a flip of the page, which moves it to host bias.
In the cycle of the hit the flip unit compares the page with every read held
by the tracker and with the device read arriving in that same cycle. Every
matching read that has not been issued is held, and from then on every device
read to the page is held. Reads already issued are waited for, and so is a read
that the tracker selects for issue in the compare cycle itself, because it
leaves the slice as looked up. Their completions come only after the device
cache has installed the data, so once none remains the invalidate can be sent
without being overtaken by a fill.

The invalidate goes to the top, which merges the eight slices' invalidates and
presents them at the east edge. The device cache answers every accepted
invalidate with ``inv_ack`` once no line of the page can hit any more, and the
top passes that on to the slice as ``inv_done``. Only then does the flip
commit. The cache entry's bias bit is cleared, the bias-table word with the
new bias is queued as the next write of the drain, and every line of the page
becomes drainable. The held reads are issued once the memory controller has
accepted every line of the page that was in the buffer at the commit. They
are marked uncached, because a host-biased page is never invalidated again.

A slice runs one flip at a time. A flip is running from its start until the
memory controller has accepted its table-word write and every line of the page
that was in the buffer at the commit, so the held reads are released and the
flip unit goes idle in the same cycle. A write that hits another device-biased
page while a flip is running waits in its entry and retries when the flip unit
is idle. Because the way of a running flip's block is never a refill's victim,
a refill never meets a table write of its own block that is still in the
drain, and the rule that such a refill waits for the write is kept only as a
safeguard.

Device reads
------------

Device reads enter at the east edge and are steered like writes. Every device
read is looked up in the bias cache before it is issued. On a host-biased hit
it is issued uncached (``rd_user[8]`` = 1). On a device-biased hit it is issued
as a cacheable read, unless its page is under flip, in which case it is held,
or its block is marked uncertain (see "Bias table format"), in which case it is
issued uncached as well.
On a miss the block is refilled and the read looks up again. The tracker slot
number is the read's id at the memory controller, and the slot is freed by the
second beat of the read completion. The data itself goes from the memory
controller to the device outside this design.

Refills
-------

A miss of a write or a device read starts a refill of its bias block, one
refill at a time per slice. The refill reads the table line with the reserved
id 127, takes the block's word from the two completion beats, checks it and
installs it in an invalid way or, if both are valid, in the way that a
round-robin bit picks. The way that holds the block of a running flip is never
the victim. A flip starts in the cycle of a write's lookup result, before the
flip unit shows it as running, so an install that falls in that cycle waits
one cycle and then sees the flip's way. Waiting entries and reads retry after
every install and every commit.

Flow control and throughput
---------------------------

No ready crosses a slice boundary. The top holds one ingress credit for each
free merge-buffer entry of a slice (32) and one read credit for each free
tracker slot. A merged write returns its credit four cycles after its
``ing_valid`` at the slice, or later when other credits are queued, because
one credit goes back per cycle. The slice in turn holds credits for its
completion queue (4) and its invalidate queue (2) at the top. The top never
sends a slice more than its credits allow, and never sends one slice writes
in two consecutive cycles, because a line is two rows of the write buffer.

The subsystem takes one line per cycle (68 GB/s at 64 bytes and 1.06 GHz) as
long as consecutive writes go to different slices. A slice then receives one
line every two cycles and drains one line every two cycles, which is its
memory port's rate. The credit loop is about ten cycles long, so 32 credits
never limit a slice, whether writes rotate over two, four or eight slices.

Configuration
-------------

Every slice has its own ``clk_core`` copies of its enable and its bias-table
base. The registers load them with an apply command. A disable is taken at
any time and stops the slice reporting ready within four core cycles of its
apply, and the slice still finishes everything it has taken. An enable loads
the base only while the slice is disabled and empty, and the slice then clears
both bias ways (256 cycles) before it reports ready, so no entry read under an
old base survives. The top steers a request only to a slice that reports
ready. The slice's ready reaches the steering registers four cycles after its
apply, so requests can still be steered to a slice just disabled. The top
therefore reports the slice not empty from the apply request until 8 cycles
after the apply (``ntw_cfg_apply``), by which time they have entered the
slice and its own empty flag counts them. A control reset leaves these copies
as they are.

Special cases
-------------

Each of the following cases has a fixed outcome. The outcomes as seen at the
ports are listed in *Interface*, section "Concurrent requests".

* An entry that the drain selects counts as draining for a match in that same
  cycle, so a write arriving then takes a new entry instead of merging. An
  entry is not drainable until both rows of its last write are in. Two writes
  to one line that do not merge drain in the order they were taken.
* A write that finds its line in a waiting entry with a full tag list takes a
  new entry, which is not drainable while the older entry of its line is
  waiting. Both entries look up the bias on their own, and after a refill the
  younger one may well be marked bias ok first (for example when it has the
  lower entry number and retries first). It still drains second.
* A way whose check bits show an error is treated as a miss and is refilled
  over. A correctable error is counted as corrected.
* A bias-table word with an uncorrectable error is installed with all 32 pages
  device-biased and marked uncertain. A write to any of its pages then flips
  the page, which at worst is an extra flip, and the flip rewrites the word
  with good check bits and the uncertain bit set. Device-biased alone would
  not be safe, because a device read to a page that is really host-biased
  would go out cacheable, and a write to that page, already bias ok in the
  buffer, would then drain without an invalidate while the device cache holds
  the old line. Device reads to an uncertain block are therefore issued
  uncached.
* A refill of a block whose table write has not yet been accepted by the
  memory controller waits for that write, so it cannot install the old bias.
* After a core reset each slice clears both bias ways before it returns any
  credit, because the SRAM keeps its contents through reset.


Slice units
===========

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Unit
     - Function
     - Storage
   * - ingress stage
     - port registers, match register that holds a line while its two rows
       are written, credit return
     - flops
   * - merge buffer
     - 32 line entries, match against all 32 in one cycle, merge into a
       waiting entry, tag list of up to 4 tags per entry, page match for held
       reads
     - line data in four ``fakeregfile_64x64`` (1R1W) behind
       ``ntw_sram_line``
   * - bias cache
     - two ways of 256 sets, both read together, one lookup per cycle
     - two ``fakeram_256x64`` (1RW) behind ``ntw_sram_bias``
   * - refill
     - one miss at a time, reads and checks the table word, installs it
     - flops
   * - flip unit
     - device to host bias, holds reads to the page, waits for issued reads,
       sends the invalidate, commits on ``inv_done``
     - flops
   * - read tracker
     - ``TRACKER_DEPTH`` device reads, each waiting for lookup, held or
       issued, page compare for the flip unit
     - flops
   * - drain
     - table-word writes first, then the oldest drainable line, two beats with
       SEC-DED per 64 bits
     - flops
   * - completion queue
     - one tag per cycle to the top, on credits
     - flops
   * - configuration
     - ``clk_core`` copies of enable and bias base, loaded by apply
     - flops
   * - status
     - ready, empty and five event counters, read by the registers through a
       copy taken at each ``clk_ctrl`` edge
     - flops

The bias lookup serves one request per cycle, in this order of priority:
clearing and install writes, ingress writes, entry retries and device-read
lookups. Ingress writes have a fixed slot, so the input register drives the
SRAM address directly.


Top units
=========

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Unit
     - Place
     - Function
   * - ingress
     - west margin and spine
     - skid register at the pin, steering by ``addr[14:12]``, a credit counter
       and pacing per slice, one fan-out register per column pair
   * - device-read steering
     - east margin and spine
     - skid register at the pin, steering, read credits per slice, one stage
       per column pair
   * - completion merge
     - spine, at each column pair
     - a queue of 4 per slice, round-robin over the four slices of a pair,
       then over the two pairs, into the west port register
   * - invalidate merge
     - spine, at each column pair
     - a queue of 2 per slice, merged as completions into the east port
       register, and a queue of slice numbers that turns each ``inv_ack`` into
       ``inv_done``
   * - pass-through
     - spine: west end, west of the sensor, east end
     - three register stages on the 560-bit bus
   * - registers
     - west margin
     - AXI4-Lite on ``clk_ctrl``, per-slice enable and bias base, apply,
       status copies, sensor control and code
   * - clocks and resets
     - west margin
     - clock divider, test clock muxes, reset synchronizers, ``ctl_phase``
   * - sensor interface
     - beside the sensor
     - ``clk_sens`` flops that drive ``en`` and ``sel`` and take ``code`` and
       ``valid``, with a qualified crossing to ``clk_ctrl``, and ``en``
       returned to the registers, which change the enable toward the sensor
       only when the two agree

Column pair 0-1 serves slices 0, 1, 4 and 5, and column pair 2-3 serves
slices 2, 3, 6 and 7.


Pipeline
========

Every slice boundary is registered on both sides. The longest hop of the top
runs from the west port register to the fan-out register of columns 2-3,
about 420 um, and about 500 um with the detour around the sensor. Buffered
wire on M6 and M7 crosses that in about 250 to 280 ps at the slow corner
(first estimate).

Ingress to invalidate
---------------------

The bound of 10 cycles from ingress to the invalidate leaving east holds for
a write that hits a device-biased entry without contention. Cycle 0 is the
cycle in which ``ing_valid`` and ``ing_ready`` are both high. Each row gives
the register whose output holds the write, or its invalidate, in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Register
   * - 1
     - west port register (skid buffer)
   * - 2
     - column-pair fan-out register
   * - 3
     - slice input register, which drives the bias SRAM address and the merge
       match
   * - 4
     - bias SRAM output. Tag compare, bias bit and the flip's tracker compare
       are done in this cycle
   * - 5
     - slice invalidate register
   * - 6
     - column-pair invalidate merge register
   * - 7
     - east port register, ``inv_valid`` high at the pin

This leaves three cycles of the ten for later changes. A flip that has issued
reads to wait for, or an invalidate queue that is not empty, delays cycle 5,
which is contention and is outside the bound.

Other paths
-----------

A device read takes the same number of stages from the east pin to the slice
input register (cycle 3), and its lookup result comes at cycle 4 at the
earliest. It loses the lookup slot to an ingress write of the same cycle.

The pass-through bus is registered at the west end of the spine, on the spine
just west of the sensor's keep-out, and at the east end of the spine. A word
present at ``pt_in_data`` in cycle n is at ``pt_out_data`` in cycle n + 3.
Where the bus runs between the stages is given in *Floorplan*, section
"Pass-through bus".

The credit loop for ingress runs from the top's credit counter through the
fan-out register, the slice input register and the merge match back to the
counter. It is about ten cycles long.


Address map
===========

Addresses are byte addresses, and a port carries bits ``[45:6]`` of a 64-byte
line. A slice sees its channel's line address, which drops the three slice
bits.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Bits of the address
     - Use
   * - line
     - ``[45:6]``
     - ``ing_addr``, ``drd_addr``
   * - slice
     - ``[14:12]``
     - steering, one slice per 4 KB page
   * - channel line (37 bits)
     - ``{[45:15], [11:6]}``
     - ``mc_wr_addr``, ``mc_rd_addr``, slice ``ing_addr`` and ``drd_addr``
   * - channel page (31 bits)
     - ``[45:15]``
     - channel line ``[36:6]``, slice ``inv_page``
   * - bias block (26 bits)
     - ``[45:20]``
     - channel line ``[36:11]``, 32 pages of one slice
   * - bias bit in the block
     - ``[19:15]``
     - channel line ``[10:6]``
   * - cache set
     - ``[27:20]``
     - channel line ``[18:11]``
   * - cache tag (18 bits)
     - ``[45:28]``
     - channel line ``[36:19]``

As an example, the byte address ``0x0123_4567_A9C0`` arrives as ``ing_addr`` =
``0x4_8D15_9EA7`` and goes to slice 2. Its channel line is ``0x9_1A2B_3E7`` and
its channel page ``0x246_8ACF``. It lies in bias block ``0x12_3456`` at bit 15,
in cache set ``0x56`` with tag ``0x1234``. An invalidate for its page carries
``inv_page`` = ``0x1234_567A``.


Bias table format
=================

Each slice keeps the bias of its own pages in a table in its own channel. The
table starts at the channel line ``cfg_bias_base`` (37 bits), which software
sets through the registers. Bias block b has one 64-bit word, word ``b & 7`` of
the line ``bias_base + (b >> 3)``. The sum wraps at 37 bits. Software must
reserve the table's lines, because the host or the device writing them would
change the bias without a flip.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - ``[31:0]``
     - bias of pages 0 to 31 of the block, bit i for the page with
       ``addr[19:15]`` = i, 1 for device-biased
   * - ``[32]``
     - uncertain, 1 when the block's bias was lost to an uncorrectable error
   * - ``[63:33]``
     - zero

The word is stored with its check byte like every other word in device
memory. A flip writes exactly one word. The drain sends both beats of the
table line, with one mask bit set in the beat that holds the word and none in
the other. For the example above (block ``0x12_3456``) the word is word 6 of
line ``bias_base + 0x2_468A``, which is word 2 of beat 1.

Software writes the table with bit 32 clear. A refill that finds an
uncorrectable word installs the block with all 32 pages device-biased and
marks it uncertain, and a refill of a word with bit 32 set marks the block
uncertain too. Every device read to an uncertain block is issued uncached,
while a write flips a device-biased page of it as usual. The flip's table
write clears the page's bit and keeps bit 32 as the cache entry holds it, so a
block once marked stays uncertain. For example, a block installed from an
uncorrectable word and then flipped at page 3 has the word
``0x0000_0001_FFFF_FFF7``. Only software clears the bit, by rewriting the word
while the slice is disabled and empty, before the apply that clears the bias
ways.

A bias-cache entry holds one block in a 64-bit SRAM word. An all-zero word is
a valid codeword, so a cleared entry is consistent.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - ``[0]``
     - valid
   * - ``[18:1]``
     - tag
   * - ``[50:19]``
     - bias of the 32 pages, as in the table word
   * - ``[51]``
     - uncertain, as bit 32 of the table word
   * - ``[58:52]``
     - check bits of ``[51:0]``, code below
   * - ``[63:59]``
     - zero


SEC-DED code
============

One code definition serves the memory words, the bias-table words and the
bias-cache entries, in the RTL, the reference model and the testbench. It is
an extended Hamming code over n data bits with k check bits and one overall
parity bit.

* The data bits fill the codeword positions 1, 2, 3 and so on that are not
  powers of two, in order. Data bit 0 is at position 3, bit 1 at 5, bit 2 at
  6, bit 3 at 7 and bit 4 at 9.
* Check bit c\ :sub:`j` (j = 0 to k - 1) is the XOR of the data bits whose
  position has bit j set.
* The parity bit p is the XOR of all data bits and all check bits.
* The check field is ``{p, c[k-1], ..., c[0]}``, with p as its most
  significant bit.

.. list-table::
   :header-rows: 1

   * - Use
     - Data bits n
     - Check bits k
     - Check field
   * - memory word, bias-table word
     - 64
     - 7
     - 8 bits
   * - bias-cache entry
     - 52
     - 6
     - 7 bits

On decode the syndrome s is the recomputed check bits XOR the stored ones, and
the overall parity is the XOR of every received bit.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Overall parity
     - Outcome
   * - 0
     - 0
     - no error
   * - any
     - 1
     - single error at position s (s = 0 means p itself), corrected
   * - not 0
     - 0
     - double error, uncorrectable

Errors of three or more bits are outside the code's reach and may be taken for
a single error or for none. A few 64-bit examples are given below.

.. list-table::
   :header-rows: 1

   * - Data word
     - Check byte
   * - ``0x0000_0000_0000_0000``
     - ``0x00``
   * - ``0x0000_0000_0000_0001``
     - ``0x83``
   * - ``0x0000_0000_0000_8000``
     - ``0x15``
   * - ``0x0123_4567_89AB_CDEF``
     - ``0x9C``
   * - ``0xFFFF_FFFF_FFFF_FFFF``
     - ``0xFF``

On the memory ports a beat carries four words. Word i of the beat is at
``[72*i +: 64]`` and its check byte at ``[72*i + 64 +: 8]``. Beat 0 holds line
words 0 to 3 (bytes 0 to 31), and beat 1 holds words 4 to 7. On ``ing_data``,
word w is ``[64*w +: 64]``.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 14 36 20 30

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk_core``
     - port
     - 0.9434 ns (1.06 GHz)
     - datapath, slices, pass-through
   * - ``clk_ctrl``
     - ``clk_core`` divided by 2 at the top
     - 1.8868 ns (530 MHz)
     - AXI4-Lite registers
   * - ``clk_sens``
     - port, asynchronous
     - 20 ns (50 MHz)
     - sensor interface and sensor
   * - ``scan_clk``
     - the ``clk_core`` port in shift mode
     - 10 ns (100 MHz)
     - every scan flop

Divided clock and ``ctl_phase``
-------------------------------

The control clock comes from a divider flop on ``clk_core`` followed by a test
clock mux. Its rising edges fall on every second rising edge of ``clk_core``,
so the two clocks are synchronous. Paths between them are timed like any
other, with no synchronizer. The divider flop is reset by the synchronized
core reset, so ``clk_ctrl`` stays low while the core domain is in reset.

The control clock does not leave the die. Its phase is given at the boundary
by ``ctl_phase``, a ``clk_core`` register output that is 1 exactly in the core
cycles that end at a rising edge of ``clk_ctrl``. There is no such cycle while
the core domain is in reset.

Test clock muxes and modes
--------------------------

Two clock muxes (``ntw_clock_mux``) select ``clk_core`` in place of the divided
clock and in place of ``clk_sens`` when ``test_mode`` is 1. Every scan flop
then shifts on the ``clk_core`` pin, and no lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core``, ``clk_ctrl``, ``clk_sens``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on the ``clk_core`` port

Scan
----

The design has full scan. Each slice has 8 chains (``scan_in[7:0]`` and
``scan_out[7:0]``), and the top has 4 of its own (``scan_in[3:0]`` and
``scan_out[3:0]`` at the west edge). Chain c of slice k is bit 8k + c of
``scan_slice_in`` and ``scan_slice_out``, whose pins lie on the south edge for
slices 0 to 3 and on the north edge for slices 4 to 7. Chains are stitched by
location after the first global placement and balanced within their level, at
about 1,040 flops per slice chain and about 1,790 per top chain. At the top
the 471 flops of the control and sensor clocks go into one chain, which then
takes that many fewer flops of the core clock, so all four chains shift the
same number of bits. That chain passes from the core clock to the control
clock, on to the sensor clock and back. In shift mode the test clock muxes put
all three on the scan clock, and the control tree is balanced with the core
tree (section "Clock trees"), so no lock-up latch is needed; the steps to and
from the sensor tree get hold buffers that repair may not remove. In the RTL the slice ties
its ``scan_out`` to 0 and the top passes the slice chains through.

Every reset is synchronous, so the scan input of each flop is selected ahead
of its reset logic, and shifting needs no control of the resets. A chain does
not end on the first stage of a synchronizer.

Clock gating
------------

Registers that load under an enable, such as the skid buffers and the fields
of merge-buffer and tracker entries, are clock-gated through
``ntw_clock_gate``. Its ``test_enable`` is driven by ``scan_en``, so every gate
is open while shifting.

Clock trees
-----------

Every level builds its trees after placement, with clock wires estimated on
M5 and a skew bound of 35 ps. Port delays count from the mean clock arrival at
the registers, so the constraints are read again once a tree stands, and only
then is timing repaired.

In the slice, ``clk_core`` reaches 8,334 flops and the clock gates, which the
tree builder may copy where the copy can be proved. The SRAMs' clock pins are
taken off the net before the tree is built, and each SRAM then gets a leaf
buffer of its own beside its pins, fed from the parent of the leaf nearest to
it. Left on the net, the macros were put on a tree of their own that clocked
them well ahead of the flops, and hold repair needed twice the buffers.

At the top, the tree balances the slices' ``clk_core`` pins against the
insertion delay that the slice's timing view gives, so that a slice's flops
are clocked with the top's own. That left the slices' flops about 21 ps ahead
of the top's and the eight pins up to 20 ps apart, which the memory
controllers' readys into the slices could not afford. After the tree, the
pins aim at a target taken from the top's own registers: their mean arrival
less 343 ps, the slice's own mean insertion from its clock pin at the slow
corner (slice run S21; run S20 had 316 ps), or the latest pin where that lies
later, since a buffer can only delay a pin. A pin more than 4 ps short of
the target gets buffers of its own until it lies within 8 ps of it, and the
last buffer then takes the size (BUFx2 to BUFx12f) that brings the pin nearest
the target, in steps of 2 to 5 ps instead of one buffer's 16 ps. A target at
or a fixed step after the latest pin did not carry from one tree to the next:
it left the slices' registers 20 ps before the top's in run T16 and 36 ps
after them in run T19; with the target from the mean they are 3.9 ps after
(run T20), 3.8 ps before (run T24, flat timing), 6.0 ps before (run T25,
flat timing) and 21.9 ps before (run T26, flat timing). The aim decides the hold
window of the memory controllers' write readys, which run from the top's pins
straight into the slices: aimed 18 ps later (325 ps, run T23), the top padded
them with up to 158 ps of delay cells and missed setup by 48 ps. The slice's
flow holds clock paths to 75 ps of slew at the slow corner, for sign-off's
60 ps at the typical one.

``clk_ctrl`` behind its divider and test mux, and ``clk_sens`` behind its mux,
have trees of their own. The control tree is as deep as a slice's, so with
the divider on a leaf of the core tree the control registers were clocked
370 ps after the core registers (1,212 against 813 to 842 ps at the slow
corner, run T12), and every path between the two clocks gave up that much of
a shared edge. After the tree is built, the divider's clock pin and the core
input of the control clock mux move to the latest buffer of the core tree
within 40 um of them (160 um at most) whose arrival lies at least that much
earlier, the offset taken between the two registers' means, and then get buffers of about 15 ps each until
the control registers' mean lies within 10 ps of the core registers'. The
divider's data loads that are core registers (``ctl_phase`` and the next flop
of its scan chain) get buffers, which repair may not remove, until their hold
slack at the fast corner is 15 ps. The divider's scan link gets a buffer beside
the divider first: once the chains are reordered by clock leaf, the link may
reach a flop far off, and in run T19 its wire loaded the control clock's
source with 58.9 fF and clocked the control registers 400 ps later. Skew and insertion
at each level are measured by the project's clock report (see the run
records).

The tree builder balances on straight wires, so a clock net that global
routing takes round congestion is skew that nothing after it sees. Before
global routing, at both levels, each clock net is bounded to 1.25 times its
pins' span, and at least the span plus 20 um
(``flow/common/clock_net_lengths.tcl``). Without it, the net under the
slice's ingress data clock gate ran 310 um for a span of 109 um round the
congestion by the pin edge, and 361 ingress registers missed hold by up to
55 ps (first rebuild of run S20's flow).

Resets
======

The resets ``rst_core_n``, ``rst_ctrl_n`` and ``rst_sens_n`` are active low and
asynchronous at the pins. Each goes through a reset synchronizer
(``ntw_reset_sync``, two flops without asynchronous reset) in its own domain,
so that assertion as well as release reaches the flops as a timed synchronous
reset. Asserting an asynchronous reset directly into flops that use a
synchronous reset could change live slice configuration in mid-cycle.

The top has one synchronizer for each reset. The top passes the raw
``rst_core_n`` to every slice, and each slice has its own synchronizer. Every
functional flop uses a synchronous reset or none, because ASAP7 has no scan
flop with an asynchronous reset.

A reset acts only while its clock runs. It must be held low for at least four
cycles of its domain's clock. The control clock stops during a core reset, so
a control reset must also last four ``clk_ctrl`` cycles (eight core cycles)
outside a core reset. At power-up ``rst_core_n`` is released first and
``rst_ctrl_n`` at least 16 core cycles later.

What a reset of one domain alone does at the ports is given in *Interface*,
section "Reset of one domain".


Floorplan
=========

The die holds two rows of four slices with the top's spine between them.
Slice k (k = 0 to 3) stands in the south row, column k from the west. Slice
k + 4 stands above it in the north row, mirrored about the x axis. Every slice
then has its memory port on its outer edge, facing its controller, and its
spine port on its inner edge. Side edges carry no pins. The top's logic lies
in the spine and in the four margins.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Item
     - Size
   * - slice outline
     - 145.584 x 114.48 um (2,696 sites by 424 rows), aspect 1.27
   * - channel between slices
     - 6.48 um (limit 12)
   * - spine
     - 70.2 um (260 rows), full die width
   * - west and east margins
     - 16.2 um
   * - north and south margins
     - 5.4 um (20 rows)
   * - die
     - 634.176 x 309.96 um
   * - sensor
     - 30 x 30 um, centre at x = 393.2 um (62% of the width), y = 154.98 um

The die width is 2 x 16.2 + 4 x 145.584 + 3 x 6.48 = 634.176 um, and its
height is 2 x 5.4 + 2 x 114.48 + 70.2 = 309.96 um. Every figure is a whole
number of rows (0.27 um) and sites (0.054 um).

Slice outline
-------------

The outline comes from the slice's area at 52% utilization, counting macros
and cells over the outline. All cell figures are first estimates.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - um2
     - Note
   * - two ``fakeram_256x64`` (16.72 x 42.0 um)
     - 1,404.5
     - 2 x 702.2
   * - four ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 936.3
     - 4 x 234.1
   * - synthesized cells, about 25,000
     - 3,300
     - estimate
   * - scan flops, about 5,600 at 0.073 um2 each over a plain flop
     - 410
     - estimate
   * - hold buffers on the SRAM inputs
     - 260
     - estimate
   * - growth to the routed slice (repair, tree), 8% to 24%, taken as 16%
     - 635
     - estimate
   * - total
     - 6,940
     -

At 52% the first estimate needed 6,940 / 0.52 = 13,350 um2, and we started
from 129.6 x 102.6 um (13,297 um2). The first placement of the slice (run S02
in the run records) filled 59.5% of it: the RTL has 8,308 registers where the
estimate counted 5,600, and the placed cells took 5,571 um2. With 2,341 um2 of
SRAM, 52% then needs 15,200 um2 before routing growth, and with about 12% of
growth still to come we took 145.8 x 115.02 um (16,770 um2). The slice placed
at 47.1% in it (run S03), which leaves the growth to routing inside 52%. The
outline is set again from the first routed slice so that it is at 52%.

The first routed slice (run S05) filled 52.7% of 145.8 x 115.02 um. Hold
repair on the scan chains and the memory inputs, and the clock tree, had grown
the cells by more than the 12% allowed for. The slice is therefore 3.24 um
(60 sites) wider, 149.04 x 115.02 um (17,143 um2), and the channels between
slices give up the width. Routed in it, the slice fills 50.9% (run S06). The
longer side lies along the spine, because the inner edge carries the most
pins, and the aspect of 1.296 stays within 1.3.

At RTL freeze the outline was set again, to 52%. Run S14 holds 6,257.6 um2 of
cells and 2,340.8 um2 of SRAM, 8,598.4 um2 in all, which at 52% needs
16,535 um2 of rows. With the two empty rows at the north and south edges
(1.08 um of height) and both sides on the macro grid of 0.432 by 2.16 um, the
outline is 145.584 x 114.48 um (337 by 53 grid steps, 16,666 um2, aspect
1.27), whose rows of 145.584 x 113.4 um give 52.1% for the cells of S14. The
next step up in width (146.016 um) gives 16,716 um2, more than the 16,700 um2
that the specification's goal allows, and a lower outline with a longer side
breaks the aspect limit. The channels between slices stay 6.48 um, so the die
becomes 13.824 um narrower and 1.08 um lower.

.. figure:: images/ntw_slice.png
   :width: 600
   :alt: The slice: two bias-cache SRAMs by the spine edge, four write-buffer register files by the memory edge

   The slice of run S22, drawn by ``make pictures`` without wires: the
   bias-cache ways by the spine edge (top), the write-buffer register files
   with their channels by the memory edge (bottom), cells by unit.

The rows stop two rows (0.54 um) short of the north and south edges. The M5
supply straps end 0.288 um short of those edges to keep clear of the pins
there, and in run S06, with rows up to the edges, the rails of the edge rows
were joined to no strap and dropped 20.4%. Utilization counts over the rows.

Inside the slice, the two bias-cache SRAMs stand near the inner edge, beside
the ingress registers and the address path. The four write-buffer register
files stand in a row near the outer edge, their origins on a grid of 2.16 um
(the pitch of the slice's M5 straps), so that one pair of supply straps runs
over the middle of each of them (*Power*). Their pins, all on the left edge in
M4, face the drain logic between them and the memory port. Channels between
macros are sized by the pin counts of the facing edges (139 signal pins on a
bias SRAM, 208 on a register file). In the north row every macro is mirrored
with its slice.

Slice pins
----------

The pins come from the slice port list (*Interface*, section "Slice ports").

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Edge
     - Group
     - Pins
   * - inner
     - status: ``sts_ready``, ``sts_empty``, three 16-bit and two 8-bit
       counters
     - 66
   * - inner
     - configuration: ``cfg_apply``, ``cfg_enable``, ``cfg_bias_base`` 37
     - 39
   * - inner
     - completions: ``cpl_valid``, ``cpl_tag`` 16, ``cpl_credit``
     - 18
   * - inner
     - clock, reset and scan: ``clk_core``, ``rst_core_n``, ``test_mode``,
       ``scan_en``, ``scan_in`` 8, ``scan_out`` 8
     - 20
   * - inner
     - ingress: ``ing_valid``, ``ing_addr`` 37, ``ing_tag`` 16, ``ing_data``
       512, ``ing_credit``
     - 567
   * - inner
     - device reads: ``drd_valid``, ``drd_addr`` 37, ``drd_id`` 8,
       ``drd_credit``
     - 47
   * - inner
     - invalidates: ``inv_valid``, ``inv_page`` 31, ``inv_credit``,
       ``inv_done``
     - 34
   * - inner
     - total
     - 791
   * - outer
     - memory writes: valid, ready, address 37, data 288, mask 4, last
     - 332
   * - outer
     - memory reads: valid, ready, address 37, id 7, user 9
     - 55
   * - outer
     - read completions: valid, id 7, data 288
     - 296
   * - outer
     - total
     - 683

On the inner edge the ingress bus (567 pins) takes M5 over the whole width, one
pin on about every fifth track. The other 224 pins use M3: configuration,
status, completions, reset and scan west of the clock pin, which sits in the
middle, and device reads and invalidates east of it. On the outer edge the
write channel (332 pins) uses M5 and the read request and completion channels
(351 pins) use M3, each over the whole width. Pins are placed by query in bus
order, so the mirrored row keeps the same x order.

Spine height
------------

The spine is set by its horizontal wires, not by its cells. The top's own
cells (about 16,000, some 3,600 um2 with their scan flops) fill less than a tenth of the spine and
margins. Horizontal wires in the spine use M4 (pitch 0.048 um, 20.8 tracks per
um) and M6 (pitch 0.064 um, 15.6 tracks per um). After the power straps and via
access, about three quarters of these 36.5 tracks per um are usable, which we
take as 27 per um.

The busiest point is over the west end of column 1, just east of the columns
0-1 fan-out register, where the ingress bus to columns 2-3 and the fan-out to
column 1 run side by side. Over column 0 the count is lower, because the
fan-out to column 0 thins out towards the west as it reaches its pins. The
pass-through bus does not count here, because between its stages it runs over
the south row (section "Pass-through bus").

.. list-table:: Horizontal wires at the west end of column 1 (first estimate)
   :header-rows: 1
   :widths: 70 30

   * - Bus
     - Wires
   * - ingress from the west port register to the columns 2-3 fan-out
       register (565 shared, 4 valids)
     - 569
   * - fan-out from the columns 0-1 register to slices 1 and 5 (565 shared,
       2 valids)
     - 567
   * - status of six slices to the registers
     - 396
   * - device reads from the east port register to the columns 0-1 stage
     - 49
   * - configuration bus and apply pulses
     - 46
   * - invalidates from the columns 0-1 merge to the east port register
     - 35
   * - completions from the columns 2-3 merge to the west port register
     - 17
   * - credits and ``inv_done`` pulses that cross this point
     - 14
   * - reset, ``test_mode`` and ``scan_en``
     - 3
   * - total
     - 1,696

These wires need 1,696 / 27 = 62.8 um. A spine of 70.2 um (260 rows) holds
them with about 10% to spare.

The sensor takes 30 um of the spine's height over column 2, which leaves
40.2 um, or about 1,085 usable tracks, beside it. At that point about 1,430
wires pass. The ingress bus to the columns 2-3 fan-out register therefore
leaves the spine before the sensor and runs on M6 over the north row of
column 2, which is about 1,200 usable M6 tracks high.

Margins
-------

The west and east margins are 16.2 um (300 sites) wide. On the west edge
(1,272 pins on M4 and M6) the ingress, completion, control, clock, reset and
test pins lie within the spine's height, on alternate M4 and M6 tracks, and
the pass-through pins take the 60 um just below the spine. The east edge has
647 pins, its device-cache pins within the spine and its pass-through pins in
the 60 um just below it. The port registers other than the pass-through's are
placed freely, because their ports leave them at least half of the cycle: held to the
margin they piled up against its inner edge, and global routing overflowed
there (run T04).

The north and south margins (5.4 um, 20 rows) carry the memory-port wires
straight from the die edge to the slices' outer edges, with one buffer per port
pin. A margin holds 4 x 683 memory pins and 64 scan pins, each memory pin on M5
where the slice pin it faces is on M5 and on M7 otherwise. The 2,732 buffers
take about 200 um2 of the 3,150 um2 of a margin. The scan wires of each slice
run over it on M7 from the die edge to its inner edge.

The slices' side edges carry no pins, so the channels between them need room
only for the top's vertical wiring and its power straps. At 6.48 um (120
sites) they stay within the 12 um limit.

Pass-through bus
----------------

The 560-bit bus passes three register stages on the spine, beside the
ingress fan-out. Each stage (560 scan flops, 204 um2) is held during placement
to a region 108 um wide along the spine's south edge, 7.56 um high, of which
the rows take 5.4 um (20 rows) above the 2.16 um that rows keep from the
slices: the first at the west end of the spine, the centre one ending 1 um
west of the sensor's keep-out (x = 259.2 to 367.2 um), and the last at the
east end. A stage fills about 35% of its rows. Its 1,120 wires cross the
spine's south edge on vertical tracks, which over a slice are M7 alone
(15.6 per um). Over 54 um the centre stage would have had about 1,160 such
tracks, of which about 870 are usable, so the regions are 108 um wide, which
gives about 1,500 usable tracks for the centre stage and more for the outer
ones, whose margins add M3 and M5.

Between the stages the bus needs 560 horizontal wires, which the spine cannot
give: at the west end of column 1 it already carries 1,696 of its 1,895
usable tracks (section "Spine height"), and beside the sensor it has only the
20 um of routing below the sensor's blockage, which is where run T04 put the
whole bus and overflowed on 1,353 tracks. The top may route over the slices
on M6 and M7, and the inner half of the south row is free of the top's other
buses, since the ingress to columns 2-3 takes the north row. Its 57 um hold
about 890 M6 tracks, so the bus leaves each stage downwards on M7, runs over
the south row on M6 and climbs to the next stage. It then passes the sensor
20 um or more below the sensor's blockage, and no stage or repeater stands in
the keep-out. Repeaters stand in the stage band and in the channels between
slices, since no cell can stand over a slice.

From stage to stage the bus has a full cycle. Between the middles of the
regions the west to centre leg is about 260 um and the centre to east leg
about 260 um along the die, and a wire's detour down to its M6 track over the
south row and back adds up to 115 um, so the longest wire is below 400 um,
which buffered M6 crosses in about 220 ps at the slow corner. The pins take the 60 um of each
edge just below the spine, beside the outer stages, since the spine's span of
the west edge already holds about 712 ingress, completion, control, clock and
test pins. A pin is then within 175 um (Manhattan) of its stage, against the
519 ps that the 45% budget leaves on the top's side.

Arrangements of the bus:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Stages and route
     - Result
   * - T04
     - centre stage on the spine, whole bus in the spine below the sensor
     - 1,353 tracks of overflow
   * - T05 to T12
     - outer stages in the west and east margins beside the south row,
       centre stage in the channel between slices 1 and 2, bus along the
       south edge over the south row
     - closed, but the stages were not on the spine
   * - T13 to T16
     - all three stages on the spine as above, bus over the south row
       between them
     - routed with no violation, 14 tracks over the derated capacity at
       global route, timing met in sign-off (T16)

Sensor placement
----------------

The sensor (``u_sensor``) stands in the spine at the chip's hot spot, with its
centre at 62% of the die width from the west (x = 393.2 um, over column 2) and
in the middle of the spine's height (y = 154.98 um). No cell is placed within 10
um of it, so the keep-out runs from x = 368.2 to 418.2 um and from y = 129.98
to 179.98 um. That leaves bands of about 10 um above and below for the top's
cells.
Routing is blocked over the sensor on M1 to M7, and only M8 and M9 cross it.
The blockage holds the power grid too: the grid's M5 to M7 straps stop at it,
and no row lies in the keep-out. Its interface flops stand just outside the keep-out, beside its signal
pins.

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Layers
     - Use
   * - M1 to M5
     - slice signals and the slice grid, slice pins on M3 and M5
   * - M1 to M5
     - top signals in the spine, the margins and the channels
   * - M6, M7
     - top signals, also over the slices (M6 horizontal, M7 vertical), and
       the top grid's lower straps
   * - M8, M9
     - power only, including the sensor's own supply


Power
=====

The top's grid is a mesh on M8 and M9, fed from bumps and dropping through M7
and M6 to the slices' M5 straps, which are the slices' supply pins. M6 carries
each rail every 5.4 um, with one more strap of each rail as near each slice
row's mid-height as the others allow, and M7 carries each rail every 5.4 um.
The drop analysis feeds a slice's draw along its mid-height, so the extra
straps and the denser M7 take the slices' current there (*Runs*, runs T09
and T10). The VDD and VSS bumps each lie on
a 40 um grid, the two grids offset by half a pitch in x and y. Each bump lands
on a 16 um pad over three M9 straps of its rail, and sign-off takes it as
points along those straps.

Inside a slice the M1 and M2 rails meet M5 straps of each rail every 2.16 um,
which are also the slice's supply pins. The register files take their supply
on M4 bars across their width, and the drop analysis feeds each bar from its
middle, so the drop at a register file follows the distance from its middle
to the nearest strap of each rail: 1.06 um gave 0.44% and 0.62 um 0.39%
against the slice's 0.4% (run S07). The register files' origins therefore
share one phase of the strap pitch, and the straps are offset so that their
pair is centred on the middle of every register file, each strap 0.096 um
from it (run S15).

The sensor has its own VDDA (0.7 V) and VSSA, on straps of M9 and M8 that are
never joined to the core grid and that reach its supply pins on M8. The grids
of VDD and VSS bumps are aligned so that one site of each falls on the sensor,
and those two sites carry VDDA and VSSA instead.

For static IR drop SRAMs count 3 mW each (256x64) and 2 mW each (64x64), and
the sensor 0.5 mW.

IR drop split
-------------

The limit of 2% per rail covers the whole path from the bump to the cell, and
the drops of the levels add. It is split into 0.4% inside a slice and 1.6% at
the top, on every rail, VDDA and VSSA included. The estimate below shows why
the top gets the larger share. All figures are first estimates by hand.

A slice draws about 25 mW (14 mW in its SRAMs and about 11 mW in flops, clock
and logic), which is about 1.9 W/mm2 over its outline and 36 mA at 0.7 V. The
whole die draws about 210 mW, or 300 mA.

.. list-table::
   :header-rows: 1
   :widths: 12 44 22 11 11

   * - Level
     - Path
     - Current
     - Estimate
     - Limit
   * - slice
     - M5 straps 2.16 um apart, each fed where the top's M6 crosses it, then
       the M1 and M2 rails
     - 36 mA per slice
     - under 0.1%
     - 0.4%
   * - top
     - radial spread from each bump through the M9 and M8 mesh over 20 um,
       then the via stack down to M5
     - about 4.3 mA per bump over a slice
     - about 0.7%
     - 1.6%
   * - top, VDDA
     - one bump on the sensor, short M9 and M8 straps to its pins on M8
     - 0.7 mA
     - under 0.1%
     - 1.6%

Inside a slice every current path is only a few micrometres long, while at the
top the current spreads over the 40 um between bumps. Each level keeps about
twice its estimate or more as margin. For the top we took 0.4 ohm per square
for M8 and M9 straps that cover a fifth of the area. Sign-off's ir check at
both levels, with the real bump positions, decides.


Port budgets of the slice
=========================

Every slice port is registered inside the slice and, on the spine side, at
the top too. A budget is the share of the 0.9434 ns core period that the top
side of a boundary may use, and the slice meets its paths in the rest. All
minimum delays are 0 and count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input
     - Output
   * - ``ing_``, ``cpl_``, ``drd_``, ``inv_``, ``cfg_``, ``sts_`` (inner edge)
     - 60% (566 ps)
     - 60% (566 ps)
   * - ``mc_`` (outer edge)
     - 40% (377 ps)
     - 50% (472 ps)
   * - every other port, and every port in shift mode
     - 40%
     - 40%

The longest top hop to a slice's inner edge is about 500 um with the detour
around the sensor, which buffered M6 and M7 cross in 250 to 280 ps at the slow
corner. An input of the slice then needs, at the top, 70 ps of clock to
output, 280 ps of wire and 85 ps of clock skew between the levels, 435 ps in
all, which fits in 566 ps. The slice keeps 943.4 - 566 - 28 = 349 ps for its
input buffer, up to about 100 um of its own wire and the setup time. Outputs
mirror this: the top needs 280 + 25 + 85 = 390 ps, and the slice keeps 349 ps.

The memory ports meet the die edge 5.4 um from the slice's outer edge, where
the specification gives 35% (330 ps). At 40% in, 47 ps is left for the top's
port buffer, wire and skew, and the slice keeps 538 ps. This is needed
because ``mc_wr_ready`` and ``mc_rd_ready`` drive the load enables of the
slice's memory port queues directly: a ready taken through a register would
halve the port's rate. At 50% out, 141 ps is left for the top's buffer and
wire and a slice clock up to 85 ps late.

Mirroring the north row about x keeps each pin's distance to the spine and to
the die edge, and pins keep their x order, so one set of budgets holds for all
eight placements. The same table stands in the slice's sign-off
configuration, which holds the slice to it.


Verification
============

The specification and a transaction-level reference model come before the
RTL. The flip, the tracker and the merge buffer are model-checked as described
in *Protocol models*. The self-checking testbench of the top is written from
this specification and runs the following tests.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``test=workload``
     - sustained round-robin writes over eight slices with device reads,
       ingress rate per 1,000 cycles, activity for power
   * - ``test=rotate``
     - writes rotating over two and four slices, rate of each
   * - ``test=latency``
     - uncontended device-biased hits in every slice for the ingress to
       invalidate count, and the pass-through count
   * - ``test=flip``
     - flips against tracked reads, reads arriving or selected for issue in
       the compare cycle, reads to a page under flip and after it, an install
       in the cycle a flip starts
   * - ``test=merge``
     - merges, a write in the drain's select cycle, full tag lists with the
       younger entry looked up first, two writes to one line
   * - ``test=refill``
     - misses, refills behind table writes, correctable and uncorrectable
       table words, words with the uncertain bit, reads to uncertain blocks
   * - ``test=backpressure``
     - low ``mc_wr_ready``, ``mc_rd_ready``, ``inv_ready`` and ``cpl_ready``,
       late ``inv_ack``, full tracker and full write buffer
   * - ``test=reset_core``, ``test=reset_ctrl``, ``test=reset_sens``
     - each reset alone in mid-traffic, with an access in the first cycle
       after it ends
   * - ``test=registers``
     - register map, apply and disable, counters on both ``clk_ctrl``
       phases, sensor control and code
   * - ``test=sensor_select``
     - the sensor's select changed by a disable and an enable written back
       to back, at 16 sensor clock phases and from a running or a stopped
       sensor, with every arrival after the change held to the new select
       (run after ``test=reset_sens`` in one simulation)
   * - ``test=table_move``
     - the documented bias-table move of every slice in turn, with STATUS
       read from the disable's B on and a host write or a device read to an
       uncached block taken in each cycle from 4 before to 16 after the
       disable's APPLY write, STATUS.ready held to 256 to 320 cycles after
       the enable's APPLY and later blocks read from the new base (run after
       ``test=registers`` in one simulation)
   * - ``test=random``
     - random traffic against the reference model

The ingress rate, the pass-through count and the ingress to invalidate count
are printed as figures and held to the top's goals: at least 1,000 lines per
1,000 cycles, exactly 3 cycles and at most 10 cycles.


Risks
=====

The known risks are the one-cycle flip compare against 33 pages, the 560-bit
ingress fan-out, the detour of the ingress bus around the sensor, SRAM clock
skew against the flops, and the pin density on the slice's inner edge.
