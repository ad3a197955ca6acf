=========
Interface
=========

This document gives what the non-temporal write path shows at its ports and
registers: the ports of the top ``ntw_top`` and of the hardened slice
``ntw_slice``, the protocol of every interface, the register map, and the
outcome wherever two requests meet on one address or resource. How the design
works inside is described in the *Non-temporal write path specification*.

Conventions
===========

A transfer on a valid/ready pair happens at a rising clock edge at which both
are high. The cycle in which that holds is the transfer cycle, and counts in
this document start from it. Every output of the design is a register output,
and no output depends combinationally on an input. A sender keeps its valid
high and its payload unchanged until the transfer. Outputs of the design that
have a valid are held in the same way.

The budget of a port is the share of its clock's period taken outside the
design, as input delay for an input and as output delay for an output. The
minimum delay outside is zero. Addresses are byte addresses, and a bus named
``[45:6]`` carries bits 45 to 6 of a 64-byte line address. The address fields
(slice, channel line, page, bias block) are defined in the specification,
section "Address map".


Top ports
=========

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 19 8 6 10 10 15 32

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``clk_core``
     - 1
     - in
     - clock
     - west
     - period 0.9434 ns
     - core clock, and ``scan_clk`` (10 ns) in shift mode
   * - ``clk_sens``
     - 1
     - in
     - clock
     - west
     - period 20 ns
     - sensor clock, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - 1
     - in
     - none
     - west
     - asynchronous
     - core reset, active low, also passed raw to every slice
   * - ``rst_ctrl_n``
     - 1
     - in
     - none
     - west
     - asynchronous
     - control reset, active low
   * - ``rst_sens_n``
     - 1
     - in
     - none
     - west
     - asynchronous
     - sensor reset, active low
   * - ``test_mode``
     - 1
     - in
     - none
     - west
     - static
     - 0 in ``func``, 1 in ``shift``, selects ``clk_core`` for every clock
   * - ``scan_en``
     - 1
     - in
     - none
     - west
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - 4
     - in
     - ``scan_clk``
     - west
     - 40% (4 ns)
     - inputs of the top's four chains
   * - ``scan_out``
     - 4
     - out
     - ``scan_clk``
     - west
     - 40% (4 ns)
     - outputs of the top's four chains
   * - ``scan_slice_in``
     - 64
     - in
     - ``scan_clk``
     - south [31:0], north [63:32]
     - 40% (4 ns)
     - chain c of slice k at bit 8k + c
   * - ``scan_slice_out``
     - 64
     - out
     - ``scan_clk``
     - south [31:0], north [63:32]
     - 40% (4 ns)
     - chain c of slice k at bit 8k + c

CXL controller
--------------

.. list-table::
   :header-rows: 1
   :widths: 19 8 6 10 10 15 32

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``ing_valid``
     - 1
     - in
     - ``clk_core``
     - west
     - 40% (0.377 ns)
     - a write is offered
   * - ``ing_ready``
     - 1
     - out
     - ``clk_core``
     - west
     - 40% (0.377 ns)
     - the port can take a write
   * - ``ing_addr``
     - 40
     - in
     - ``clk_core``
     - west
     - 40% (0.377 ns)
     - line address ``[45:6]``
   * - ``ing_tag``
     - 16
     - in
     - ``clk_core``
     - west
     - 40% (0.377 ns)
     - tag returned on completion
   * - ``ing_data``
     - 512
     - in
     - ``clk_core``
     - west
     - 40% (0.377 ns)
     - the full line, word w at ``[64*w +: 64]``
   * - ``cpl_valid``
     - 1
     - out
     - ``clk_core``
     - west
     - 40% (0.377 ns)
     - a completion is offered
   * - ``cpl_ready``
     - 1
     - in
     - ``clk_core``
     - west
     - 40% (0.377 ns)
     - the controller takes it
   * - ``cpl_tag``
     - 16
     - out
     - ``clk_core``
     - west
     - 40% (0.377 ns)
     - tag of a completed write

Control
-------

.. list-table::
   :header-rows: 1
   :widths: 19 8 6 10 10 15 32

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``ctl_awvalid``, ``ctl_awready``
     - 1, 1
     - in, out
     - ``clk_ctrl``
     - west
     - 45% (0.849 ns)
     - write address handshake
   * - ``ctl_awaddr``
     - 12
     - in
     - ``clk_ctrl``
     - west
     - 45% (0.849 ns)
     - byte address of the register
   * - ``ctl_wvalid``, ``ctl_wready``
     - 1, 1
     - in, out
     - ``clk_ctrl``
     - west
     - 45% (0.849 ns)
     - write data handshake
   * - ``ctl_wdata``
     - 32
     - in
     - ``clk_ctrl``
     - west
     - 45% (0.849 ns)
     - write data
   * - ``ctl_wstrb``
     - 4
     - in
     - ``clk_ctrl``
     - west
     - 45% (0.849 ns)
     - byte strobes
   * - ``ctl_bvalid``, ``ctl_bready``
     - 1, 1
     - out, in
     - ``clk_ctrl``
     - west
     - 45% (0.849 ns)
     - write response handshake
   * - ``ctl_bresp``
     - 2
     - out
     - ``clk_ctrl``
     - west
     - 45% (0.849 ns)
     - always OKAY (0)
   * - ``ctl_arvalid``, ``ctl_arready``
     - 1, 1
     - in, out
     - ``clk_ctrl``
     - west
     - 45% (0.849 ns)
     - read address handshake
   * - ``ctl_araddr``
     - 12
     - in
     - ``clk_ctrl``
     - west
     - 45% (0.849 ns)
     - byte address of the register
   * - ``ctl_rvalid``, ``ctl_rready``
     - 1, 1
     - out, in
     - ``clk_ctrl``
     - west
     - 45% (0.849 ns)
     - read data handshake
   * - ``ctl_rdata``
     - 32
     - out
     - ``clk_ctrl``
     - west
     - 45% (0.849 ns)
     - read data
   * - ``ctl_rresp``
     - 2
     - out
     - ``clk_ctrl``
     - west
     - 45% (0.849 ns)
     - always OKAY (0)
   * - ``ctl_phase``
     - 1
     - out
     - ``clk_core``
     - west
     - 45% (0.425 ns)
     - 1 in each core cycle that ends at a rising edge of ``clk_ctrl``

Pass-through
------------

.. list-table::
   :header-rows: 1
   :widths: 19 8 6 10 10 15 32

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``pt_in_data``
     - 560
     - in
     - ``clk_core``
     - west
     - 45% (0.425 ns)
     - cache-response bus from the CXL controller
   * - ``pt_out_data``
     - 560
     - out
     - ``clk_core``
     - east
     - 45% (0.425 ns)
     - the same bus, three cycles later

Device cache
------------

.. list-table::
   :header-rows: 1
   :widths: 19 8 6 10 10 15 32

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``drd_valid``
     - 1
     - in
     - ``clk_core``
     - east
     - 50% (0.472 ns)
     - a device read is offered
   * - ``drd_ready``
     - 1
     - out
     - ``clk_core``
     - east
     - 50% (0.472 ns)
     - the port can take a read
   * - ``drd_addr``
     - 40
     - in
     - ``clk_core``
     - east
     - 50% (0.472 ns)
     - line address ``[45:6]``
   * - ``drd_id``
     - 8
     - in
     - ``clk_core``
     - east
     - 50% (0.472 ns)
     - the device's id, passed to the memory controller in ``rd_user[7:0]``
   * - ``inv_valid``
     - 1
     - out
     - ``clk_core``
     - east
     - 50% (0.472 ns)
     - a page invalidate is offered
   * - ``inv_ready``
     - 1
     - in
     - ``clk_core``
     - east
     - 50% (0.472 ns)
     - the device cache takes it
   * - ``inv_page``
     - 34
     - out
     - ``clk_core``
     - east
     - 50% (0.472 ns)
     - page address ``[45:12]``
   * - ``inv_ack``
     - 1
     - in
     - ``clk_core``
     - east
     - 50% (0.472 ns)
     - one-cycle pulse, the oldest open invalidate is done

Memory controllers
------------------

The ports of memory controller k (k = 0 to 7) lie on the south edge for
slices 0 to 3 and on the north edge for slices 4 to 7, facing slice k. They
connect straight to slice k's ``mc_`` ports, whose registers are inside the
slice. Every port below is on ``clk_core`` with a budget of 35% (0.330 ns).

.. list-table::
   :header-rows: 1
   :widths: 25 8 6 61

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``mc<k>_wr_valid``
     - 1
     - out
     - a write beat is offered
   * - ``mc<k>_wr_ready``
     - 1
     - in
     - the controller takes it
   * - ``mc<k>_wr_addr``
     - 37
     - out
     - channel line address, the same on both beats
   * - ``mc<k>_wr_data``
     - 288
     - out
     - four words with their check bytes
   * - ``mc<k>_wr_mask``
     - 4
     - out
     - bit i set writes word i of the beat
   * - ``mc<k>_wr_last``
     - 1
     - out
     - 1 on the second beat
   * - ``mc<k>_rd_valid``
     - 1
     - out
     - a read request is offered
   * - ``mc<k>_rd_ready``
     - 1
     - in
     - the controller takes it
   * - ``mc<k>_rd_addr``
     - 37
     - out
     - channel line address
   * - ``mc<k>_rd_id``
     - 7
     - out
     - tracker slot for a device read, 127 for a refill
   * - ``mc<k>_rd_user``
     - 9
     - out
     - ``{uncached, device id[7:0]}``, ``9'h100`` for a refill
   * - ``mc<k>_rdc_valid``
     - 1
     - in
     - a read completion beat
   * - ``mc<k>_rdc_id``
     - 7
     - in
     - id of the read it completes
   * - ``mc<k>_rdc_data``
     - 288
     - in
     - four words with their check bytes


Protocols
=========

Ingress
-------

The CXL controller offers one full-line write per cycle on ``ing_``. The port
register is a two-entry skid buffer, so ``ing_ready`` is a register output and
stays high while an entry is free. A write is steered by ``ing_addr[14:12]``
to its slice. It waits in the port register while that slice is not ready
(``STATUS.ready`` = 0), while the top holds no credit for it, or while the same
slice received a write in the cycle before. A waiting write holds back every
write behind it. The port takes one write per cycle as long as consecutive
writes go to different ready slices.

Every write taken is completed exactly once. Writes to one line take effect in
the order taken, so memory ends with the data of the last one.

Completions
-----------

The port offers one tag per cycle on ``cpl_valid`` and ``cpl_tag`` and holds it
until ``cpl_ready``. A write's tag is offered only after the memory controller
has accepted the second beat of a line that holds its data. Completions come
in no fixed order, across slices and within one slice. Tags are not checked,
so a tag in use by two writes is returned twice.

Device reads
------------

The device cache offers one read per cycle on ``drd_``. The port register is a
two-entry skid buffer like the ingress one. A read waits there while its slice
is not ready or has no free tracker slot, and holds back the reads behind it.
Every read is looked up in its slice's bias cache before it goes to the memory
controller.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bias of the page at lookup
     - Request on ``mc<k>_rd_``
   * - host-biased
     - issued uncached, ``rd_user[8]`` = 1
   * - device-biased, block uncertain
     - issued uncached, ``rd_user[8]`` = 1
   * - device-biased, no flip of the page
     - issued cacheable, ``rd_user[8]`` = 0
   * - under flip, also in an uncertain block
     - held, then issued uncached after the flip (see "Bias flip")
   * - not in the bias cache
     - issued as above once the refill is installed

A block is uncertain when its table word has bit 32 set or was found
uncorrectable at the refill (specification, section "Bias table format").

``rd_user[7:0]`` carries ``drd_id`` and ``rd_id`` the tracker slot. The read
data goes from the memory controller to the device outside this design.

Invalidates
-----------

The port offers a page invalidate on ``inv_valid`` and ``inv_page`` and holds
it until ``inv_ready``. ``inv_page[45:15]`` is the slice's channel page and
``inv_page[14:12]`` the slice number. The device cache answers every invalidate
it has taken with one ``inv_ack`` pulse, in the order it took them, once no
line of that page can hit in the device cache any more. The pulse may come at
the earliest one cycle after the transfer, and any number of cycles later. At
most eight invalidates are open at a time, one per slice. An ``inv_ack`` with
no invalidate open is ignored.

Bias flip
---------

A flip is seen at the ports as follows. Say a write to page P is taken while P
is device-biased.

#. The slice compares P with every tracked read in the cycle of the lookup
   (cycle 4 in the specification's table) and with the read arriving in that
   cycle. A read that the slice selects for issue in that same cycle counts
   as issued and may still go out cacheable. From then on no read to P goes
   to the memory controller as cacheable.
#. Once every cacheable read to P issued before or in that cycle has had its
   second completion beat, the invalidate for P is offered on ``inv_``.
   Without such reads and without contention, ``inv_valid`` is high at the pin
   in cycle 7 after the write was taken, and never later than cycle 10.
#. After ``inv_ack`` for P, the slice writes the table word of P's block with
   P host-biased and bit 32 unchanged, and the lines of P drain. No line of P
   leaves on ``mc<k>_wr_`` before that ``inv_ack``. Lines of other pages that
   the drain has already started can still go out ahead of the table word
   write, and by the design's structure at most three of them have their first
   beat accepted after the ``inv_ack`` cycle.
#. Reads to P held during the flip are issued uncached only after the memory
   controller has accepted the second beat of every line of P that was in the
   write buffer when ``inv_ack`` arrived. A write still waiting in the top's
   port register is not in the write buffer.

Memory controller writes
------------------------

A line goes out in two beats on the same ``wr_addr``. Beat 0 carries line words
0 to 3, beat 1 carries words 4 to 7 with ``wr_last`` = 1, and beat 1 follows
beat 0 with no other beat between them. Word i of a beat is at ``[72*i +: 64]``
with its check byte at ``[72*i + 64 +: 8]``. A line write has ``wr_mask`` =
``4'hF`` on both beats. A bias-table write has one mask bit set in the beat
that holds the word and ``4'h0`` in the other, and both beats are sent. The
data of a word whose mask bit is 0 is undefined.

The controller orders a read behind every write to the same line that it has
accepted before (an integrator rule below).

Memory controller reads and completions
---------------------------------------

A read is one request beat on ``rd_``. Its completion is exactly two beats on
consecutive cycles, with ``rdc_valid`` high and the same ``rdc_id`` on both,
beat 0 first. There is no ready, and the slice always takes a completion.
Completions of different reads may come in any order but never interleave. The
tracker slot of a device read is freed by its second completion beat. For a
device read the slice ignores ``rdc_data``. For a refill (id 127) it takes the
block's word from the beat that holds it and checks its check byte.

Control port
------------

The control port is AXI4-Lite without PROT signals, with a 12-bit byte address
and 32-bit data, timed on ``clk_ctrl``. That clock does not leave the die. The
master runs on ``clk_core`` and samples the ``ctl_`` outputs and changes the
``ctl_`` inputs only at the end of a core cycle in which ``ctl_phase`` is 1, so
every transfer falls on a rising edge of ``clk_ctrl``.

The port serves one write and one read at a time, each on its own. A write
takes AW and W in either order or together and is answered on B before the
port takes another write. A read takes AR and is answered on R before the port
takes another read. A read can therefore be taken while a write waits for its
B, and a write while a read waits for its R. When a read and a write to one
register are open together, which takes effect first is free. Every response
is OKAY. Address bits [1:0] are ignored, since every register is a 32-bit
word. Writes to read-only or unmapped addresses are ignored, and unmapped
addresses read 0. ``ctl_wstrb`` selects the bytes written in the read-write
registers and in APPLY.

Pass-through bus
----------------

A word present at ``pt_in_data`` in cycle n is at ``pt_out_data`` in cycle n +
3. The bus is not reset and keeps flowing through every reset.

Sensor
------

The sensor (``thermal_sensor``, instance ``u_sensor``) is a black box inside
the top. Its pins are reached only through the registers.

.. list-table::
   :header-rows: 1
   :widths: 15 8 8 69

   * - Pin
     - Width
     - Dir
     - Meaning and timing
   * - ``clk``
     - 1
     - in
     - ``clk_sens`` after the test clock mux
   * - ``en``
     - 1
     - in
     - enable, 0.8 ns setup and 0.3 ns hold to ``clk``
   * - ``sel``
     - 3
     - in
     - select, 0.8 ns setup and 0.3 ns hold to ``clk``
   * - ``code``
     - 12
     - out
     - measured code, changes 0.2 to 1.2 ns after ``clk``
   * - ``valid``
     - 1
     - out
     - one pulse of at least one cycle per new code, changes 0.2 to 1.2 ns
       after ``clk``
   * - ``VDDA``, ``VSSA``
     - 1, 1
     - supply
     - own 0.7 V supply, 0.5 mW, never joined to VDD and VSS

``en`` and ``sel`` are driven by ``clk_sens`` flops. SENS_CTRL.enable reaches
``en`` through a synchronizer, within four sensor cycles after the register
write when ``en`` has already followed the write before it. ``sel`` is taken
from SENS_CTRL.select when the synchronized enable rises, so software changes
the select only while the enable is 0. A select written while the enable is 1
takes effect at the next enable.

``en`` comes back to ``clk_ctrl`` through a synchronizer, and the enable toward
the sensor changes only when the two agree. Every 0 written between two
enables therefore reaches ``en``, however short it is. Two writes back to back
that disable the sensor and enable it with a new select (SENS_CTRL = 0x00, then
0x51) take ``en`` low for at least two sensor cycles, and high again with the
new select within nine sensor cycles after the first write, or within 13 when
``en`` had not yet followed the write before them.

``code`` is taken by a ``clk_sens`` flop in the first sensor cycle of each
pulse of ``valid``, so ``valid`` must fall between two codes. Each such arrival
crosses to ``clk_ctrl`` as a toggle through a synchronizer, and the control
side then copies the held code into SENS_CODE. An arrival shows in SENS_CODE at
most six ``clk_ctrl`` cycles after the sensor cycle that took it. After the
enable is written from 0 to 1, codes that the sensor measured before it took
the new select are dropped and not counted, so every arrival after that write
carries the new select.


Registers
=========

Registers are 32 bits wide at byte offsets on the control port. Bits not
listed read 0 and ignore writes. Slice k (k = 0 to 7) has its own block at
``0x100 + 0x40*k``. Reset values are those after a control reset. Status
fields are copies of the slice's ``sts_`` outputs, taken at every ``clk_ctrl``
edge. Their reset is given as "slice", because they show the slice's own
value, which a control reset does not change.

.. list-table::
   :header-rows: 1
   :widths: 14 16 9 8 12 41

   * - Offset
     - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - ``0x000``
     - ID
     - [31:0]
     - RO
     - ``0x4E54_5701``
     - identifies the design
   * - ``0x004``
     - SLICE_STATUS
     - [7:0]
     - RO
     - slice
     - bit k is ``sts_ready`` of slice k
   * - ``0x004``
     - SLICE_STATUS
     - [15:8]
     - RO
     - slice
     - bit 8 + k is STATUS.empty of slice k
   * - ``0x008``
     - SENS_CTRL
     - [0]
     - RW
     - 0
     - enable of the sensor
   * - ``0x008``
     - SENS_CTRL
     - [6:4]
     - RW
     - 0
     - select, changed only while enable is 0
   * - ``0x00C``
     - SENS_CODE
     - [11:0]
     - RO
     - 0
     - last code that arrived
   * - ``0x00C``
     - SENS_CODE
     - [16]
     - RO
     - 0
     - a code has arrived since enable was last written from 0 to 1
   * - ``0x00C``
     - SENS_CODE
     - [31:24]
     - RO
     - 0
     - number of arrivals, wraps at 256
   * - ``0x010``
     - APPLY
     - [7:0]
     - WO
     - 0
     - writing 1 to bit k sends slice k its CTRL and BIAS_BASE, reads 0
   * - ``0x100 + 0x40*k``
     - CTRL
     - [0]
     - RW
     - 0
     - enable of slice k, taken by the next apply
   * - ``0x104 + 0x40*k``
     - BIAS_BASE_LO
     - [31:0]
     - RW
     - 0
     - bias-table base ``[31:0]``, a channel line address
   * - ``0x108 + 0x40*k``
     - BIAS_BASE_HI
     - [4:0]
     - RW
     - 0
     - bias-table base ``[36:32]``
   * - ``0x10C + 0x40*k``
     - STATUS
     - [0]
     - RO
     - slice
     - ready, the slice is enabled and has finished clearing
   * - ``0x10C + 0x40*k``
     - STATUS
     - [1]
     - RO
     - slice
     - empty, no buffered line, tracked read, refill, flip, table write or
       completion still in the slice, and no apply to it on its way (reads 0
       from the APPLY write until 8 core cycles after the top has sent the
       slice its apply)
   * - ``0x110 + 0x40*k``
     - WRITES
     - [15:0]
     - RO
     - slice
     - writes taken by the slice, merged ones included, wraps
   * - ``0x114 + 0x40*k``
     - MERGES
     - [15:0]
     - RO
     - slice
     - writes merged into a waiting entry, wraps
   * - ``0x118 + 0x40*k``
     - FLIPS
     - [15:0]
     - RO
     - slice
     - flips committed, wraps
   * - ``0x11C + 0x40*k``
     - ECC
     - [7:0]
     - RO
     - slice
     - corrected errors in bias-table words and cache entries, wraps
   * - ``0x11C + 0x40*k``
     - ECC
     - [15:8]
     - RO
     - slice
     - uncorrectable errors in bias-table words and cache entries, wraps

The slice counters are cleared by a core reset only.

Applying a configuration
------------------------

An apply sends a slice the enable in its CTRL and the base in its BIAS_BASE.
When a write sets several APPLY bits, the slices get their apply one per core
cycle, in increasing slice order. The slice acts on it as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Apply
     - Outcome
   * - enable 0, at any time
     - The slice stops reporting ready within four core cycles of its apply.
       Requests already sent to it are taken and finished, and its buffered
       lines drain.
   * - enable 1, slice disabled and empty
     - The base is loaded, both bias ways are cleared (256 cycles), then the
       slice reports ready.
   * - enable 1, otherwise
     - ignored

To move a slice's bias table, software writes CTRL = 0 and applies, waits
for STATUS.empty, writes BIAS_BASE and CTRL = 1, applies again and waits for
STATUS.ready. Software may read STATUS at any time after the disable's B, and
the host and the device cache may go on sending requests to the slice.

The slice's ready falls four core cycles after its apply, and until then the
top still steers writes and device reads to it. So STATUS.empty reads 0 from
the APPLY write until 8 core cycles after the apply has reached the slice, by
which time every request steered to it before its ready fell has entered it
and is counted. An empty read after the disable therefore means that the
enable's apply will find the slice empty, and the move always ends with the
slice ready on its new base.

STATUS.empty does not count a write or device read that was taken at the
ingress or the device-read port after the slice's ready fell and still waits
in the top's port register. Such a request reaches the slice after the new
enable and is looked up under the new table.


Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two writes to one line, the first still waiting when the second
       reaches the slice
     - The second merges. The line holds its data, and both tags are
       completed after that line is accepted.
   * - Two writes to one line, the first draining or its tag list full (4)
     - The second takes a new entry. The lines drain in the order taken, and
       memory ends with the second write's data.
   * - Two entries of one line, the younger found host-biased first (for
       example both waiting on one refill)
     - The younger entry waits until the drain has selected the older one.
       The lines reach memory in the order taken.
   * - A write to a line in the cycle in which the drain selects that line
     - The write does not merge. It takes a new entry and drains after the
       selected line.
   * - Completions of merged writes
     - The order is free. Each write's tag is returned once, and only after
       the memory controller has accepted the line that holds its data.
   * - Invalidates of several slices waiting together at the top
     - The order in which the port offers them is free. Each is offered
       once, and a slice has at most one open.
   * - A write to a page under flip
     - It waits and drains after the commit, and is completed after its line
       is accepted.
   * - A write to a device-biased page while the slice runs a flip of
       another page
     - It waits until the running flip ends (its table write and the page's
       lines at the commit accepted), then starts its own flip.
   * - A device read arriving in the cycle of a flip's compare
     - It is held and issued uncached after the flip, as any read held by it.
   * - A device read selected for issue in the cycle of a flip's compare
     - It goes out as looked up, cacheable on a device-biased page. The
       invalidate waits for its second completion beat.
   * - A device read to a page under flip
     - It is held and issued uncached after the flip.
   * - A device read to a page after its flip
     - It is looked up, finds the page host-biased and is issued uncached.
   * - A device read and a host write to one line, the write not yet
       completed
     - The order is free. An uncached read may return the data before the
       write.
   * - A device read taken after the completion of a host write to its line
     - It returns that write's data or later data.
   * - A write or device read that misses while the slice's refill is busy
     - It waits and looks up again after the running refill is installed.
   * - A refill and a running flip in the same set
     - The refill never replaces the way of the flip's block, also when the
       flip starts in the cycle of the install.
   * - A refill of a block whose table write has not been accepted yet
     - The refill waits until the memory controller has accepted that write.
       This cannot be reached from the ports, because the flip keeps its
       block's way until the write is accepted (a flip runs until its table
       write and the page's lines at the commit are accepted), so the block
       stays cached and hits.
   * - A bias-table word with a correctable error
     - It is corrected and installed, and ECC.corrected counts it.
   * - A bias-table word with an uncorrectable error
     - The block is installed with all 32 pages device-biased and uncertain,
       and ECC.uncorrectable counts it. Device reads to the block are issued
       uncached. A write to one of its pages flips it, and the table write
       has good check bits, the page host-biased and bit 32 set.
   * - A bias-table word with bit 32 set
     - The block is installed uncertain with the bias as read. Device reads to
       it are issued uncached, and a flip keeps bit 32 in the word it
       writes.
   * - A bias-cache entry with a check-bit error
     - The way counts as a miss, and the block is refilled over it. The
       error is counted as corrected or uncorrectable.
   * - Full tracker
     - The slice has no read credit. Reads to it wait in the port register,
       and ``drd_ready`` falls once both entries are full.
   * - Full write buffer
     - The slice has no ingress credit. Writes to it wait in the port
       register, and ``ing_ready`` falls once both entries are full.
   * - Two writes in consecutive cycles to one slice
     - The second waits one cycle in the port register.
   * - A request to a slice that is not ready
     - It waits in its port register until the slice is ready.
   * - A read and a write to one register open together on the control port
     - Which takes effect first is free. The read returns the value from
       before the write or from after it.


Reset of one domain
===================

No port accepts a transfer while the logic behind it is in reset. Each reset
pin goes through a two-flop synchronizer on its domain's clock. Counting the
cycle of that clock in which the pin changes as cycle 0, the ports show the
reset from cycle 3 after the pin falls up to cycle 2 after it rises, and work
normally from cycle 3 after it rises. A pin that changes close to a clock edge
may be seen one cycle later. A reset must be held for at least four cycles of
its domain's clock, and a control reset for four ``clk_ctrl`` cycles outside a
core reset.

At power-up all three resets are asserted. ``clk_ctrl`` starts only when the
core reset ends, so the control reset can take effect only then: it must stay
asserted for at least 16 core cycles after ``rst_core_n`` is released. After
every core reset the top sends no apply to the slices for 16 core cycles,
whatever the control registers hold, because until then the control reset and
registers may not yet be known.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - During the reset
     - After it ends
   * - core
     - Every core flop of the top and the slices resets. ``ing_ready``,
       ``drd_ready``, ``cpl_valid``, ``inv_valid`` and every ``mc<k>_wr_valid``
       and ``mc<k>_rd_valid`` are 0, and ``inv_ack`` is ignored. ``clk_ctrl``
       stops and ``ctl_phase`` is 0, so the control port makes no transfer and
       the control registers keep their values. Writes and device reads taken
       before the reset are lost, and the writes' tags are never returned.
       The pass-through bus keeps flowing.
     - The skid buffers are empty, so ``ing_ready`` and ``drd_ready`` rise.
       Each slice clears both bias ways (256 cycles) and then returns its
       credits. The slices are disabled with base 0 and their counters are
       0. Software must apply every slice's configuration again. Whether an
       apply written in the first 16 core cycles after ``rst_core_n`` rises
       at the pin is sent is free, and a later one is sent. Sensor codes
       that arrived while ``clk_ctrl`` was stopped may be missed.
   * - control
     - The registers take their reset values and the control port makes no
       transfer (all readys and valids 0). A transfer open at the reset is
       lost. No new apply is sent, so the slices keep their configuration and
       traffic runs on unchanged. When the reset interrupts an apply of
       several slices, only the slices already sent take it. They are the
       lowest-numbered of the slices applied, and the others keep their
       configuration. SENS_CTRL.enable is 0, so the sensor stops a few
       sensor cycles later.
     - The control port takes accesses again. Status fields show the slices
       at the next ``clk_ctrl`` edge. Codes that arrived during the reset are
       not taken, except one in its last two ``clk_ctrl`` cycles, which may
       show as an arrival.
   * - sensor
     - The sensor interface resets. ``en`` and ``sel`` at the sensor are 0 and
       the held code is cleared. SENS_CTRL keeps its value. Whatever
       SENS_CTRL.enable holds, SENS_CODE may show one arrival with code 0 as
       the reset takes effect, and otherwise keeps its value.
     - If SENS_CTRL.enable is 1 the sensor starts again, with the select
       taken when its synchronized enable rises.


Integrator rules
================

The design is correct only if the chip around it keeps these rules.

#. A memory controller orders a read behind every write to the same line that
   it has accepted before.
#. The completion of a device read (its second ``rdc_valid`` beat) comes only
   after the device cache has installed the data or, for an uncached read,
   delivered it. A read counted as finished can then not be overtaken by the
   invalidate of its page.
#. The device cache sends ``inv_ack`` only once no line of the page can hit in
   it any more, and it never installs a line from a read marked uncached.
#. The device cache and the memory controllers share the core reset, so no
   response from before a core reset arrives after it.
#. The control master follows ``ctl_phase`` as described under "Control
   port", and is reset with ``rst_ctrl_n`` or has no access open when that
   reset comes. It also has no access open when ``rst_core_n`` is asserted:
   the synchronized core reset stops ``clk_ctrl`` at the end of a cycle that
   can still show ``ctl_phase`` = 1, so a transfer presented in that cycle is
   not taken, and a read open at that point is never answered.
#. At power-up ``rst_ctrl_n`` stays asserted for at least 16 core cycles after
   ``rst_core_n`` is released (see "Reset of one domain").
#. Software reserves the lines of every bias table, which neither the host
   nor the device may write.
#. Before an apply that gives a slice a new bias base, software makes sure
   that the device cache holds no line of that slice's pages, because the new
   table may show them host-biased and no invalidate would follow.


Slice ports
===========

These are the ports of the hardened block ``ntw_slice``. The inner edge faces
the spine and the outer edge the memory controller. Every port is on
``clk_core`` and registered inside the slice. The budgets are given in the
slice's sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 25 8 6 8 53

   * - Port
     - Width
     - Dir
     - Edge
     - Meaning
   * - ``clk_core``
     - 1
     - in
     - inner
     - core clock, ``scan_clk`` in shift mode
   * - ``rst_core_n``
     - 1
     - in
     - inner
     - raw core reset, synchronized inside
   * - ``test_mode``, ``scan_en``
     - 1, 1
     - in
     - inner
     - test controls
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - inner
     - eight scan chains
   * - ``ing_valid``
     - 1
     - in
     - inner
     - a write for this slice
   * - ``ing_addr``
     - 37
     - in
     - inner
     - channel line address
   * - ``ing_tag``
     - 16
     - in
     - inner
     - tag
   * - ``ing_data``
     - 512
     - in
     - inner
     - line data
   * - ``ing_credit``
     - 1
     - out
     - inner
     - one ingress credit returned
   * - ``cpl_valid``
     - 1
     - out
     - inner
     - a completion
   * - ``cpl_tag``
     - 16
     - out
     - inner
     - its tag
   * - ``cpl_credit``
     - 1
     - in
     - inner
     - one completion-queue credit returned
   * - ``drd_valid``
     - 1
     - in
     - inner
     - a device read for this slice
   * - ``drd_addr``
     - 37
     - in
     - inner
     - channel line address
   * - ``drd_id``
     - 8
     - in
     - inner
     - device id
   * - ``drd_credit``
     - 1
     - out
     - inner
     - one read credit returned
   * - ``inv_valid``
     - 1
     - out
     - inner
     - a page invalidate
   * - ``inv_page``
     - 31
     - out
     - inner
     - channel page
   * - ``inv_credit``
     - 1
     - in
     - inner
     - one invalidate-queue credit returned
   * - ``inv_done``
     - 1
     - in
     - inner
     - one-cycle pulse, the slice's open invalidate is acknowledged, at the
       earliest one cycle after the slice's ``inv_valid`` (through the top
       it comes four cycles after it at the earliest)
   * - ``cfg_apply``
     - 1
     - in
     - inner
     - one-cycle apply pulse
   * - ``cfg_enable``
     - 1
     - in
     - inner
     - enable, valid in the apply cycle
   * - ``cfg_bias_base``
     - 37
     - in
     - inner
     - bias-table base, valid in the apply cycle
   * - ``sts_ready``
     - 1
     - out
     - inner
     - enabled and not clearing
   * - ``sts_empty``
     - 1
     - out
     - inner
     - nothing buffered, tracked or pending, and no completion waiting in the
       slice
   * - ``sts_writes``, ``sts_merges``, ``sts_flips``
     - 16 each
     - out
     - inner
     - event counters
   * - ``sts_ecc_corrected``, ``sts_ecc_uncorrectable``
     - 8 each
     - out
     - inner
     - error counters
   * - ``mc_wr_*``, ``mc_rd_*``, ``mc_rdc_*``
     - 683 in all
     - both
     - outer
     - as ``mc<k>_`` at the top, without the index

Credits
-------

A credit port carries one credit per cycle in which it is 1. After a core
reset the top holds no ingress or read credit. Each slice returns 32 ingress
credits and ``TRACKER_DEPTH`` read credits once it has cleared its bias ways.
It returns an ingress credit when an entry is freed and when a write merges,
and a read credit when a tracker slot is freed. The credit of a merged write
leaves on ``ing_credit`` four cycles after the write's ``ing_valid``, or later
when other ingress credits wait to go back. The slice starts with 4 completion
credits and 2 invalidate credits, and spends one per completion or invalidate
it sends. The top returns them as its queues drain,
and its queues never refuse.

The top never sends a slice more writes or reads than it holds credits for,
and never sends one slice writes in two consecutive cycles. ``inv_page`` at the
top is ``{channel page, slice number}``. ``inv_done`` goes to the slice whose
invalidate is the oldest open one when ``inv_ack`` arrives.

Lookup rate
-----------

A slice looks up one request a cycle in its bias cache (specification,
section "Slice units"). The requests that waited on a refill are looked up
again in the cycles right after it is installed, one a cycle, lowest
merge-buffer entry or tracker slot first, as long as no ingress write and no
request of the other kind takes a cycle. In an empty slice the entries and
slots are taken in the order the requests arrive. At the ports, with
``mc_rd_ready`` high and the credits returned, this shows as follows.

* N device reads to host-biased pages that waited on one refill go out on
  ``mc_rd_`` in N consecutive cycles.
* Of N writes that waited on one refill, the last one taken is looked up
  N - 1 cycles after the first. A flip that it starts sends its invalidate
  N - 1 cycles later than the same write would if it had waited alone.
