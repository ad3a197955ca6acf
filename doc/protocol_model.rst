Protocol models
===============

The write path of a slice shares three pieces of state between units that run
at the same time: the merge buffer, the bias of each page, and the reads in
flight to the device. Two Murphi models check that they stay consistent. The
message model (``model/ntw_messages.m``) treats every unit as a state machine
that exchanges messages and lets them interleave in any order. The pipeline
model (``model/ntw_pipeline.m``) steps the slice one core cycle at a time with
its registers, so it finds the hazards that come from two units acting in the
same cycle. Both are checked with Rumur by ``make model`` (``mk/model.mk``),
which generates the verifier, compiles it with ``-O2 -mcx16``, runs it with 4
threads and fails on any error, deadlock or open request.

Message model
-------------

The model contains the host, the slice, the memory controller and the device
cache. The host sends a full-line write with a tag. The slice merges it into a
waiting entry or takes a free one, looks up the bias of the page, and sends
the line to memory once the page is host-biased. A completion goes back for
every tag of the line when memory accepts it. A device read takes a tracker
slot, is looked up, and is held, issued cacheable or issued uncached. Memory
answers the read with its current data, the device cache installs it when the
read is cacheable, and only then does the completion free the slot.

A write that finds its page device-biased starts a flip. The flip marks every
read to the page that is not issued as held, waits until no issued read to
the page remains, and sends the invalidate. The device cache drops the page's
lines and returns ``inv_ack``, which the slice sees as ``inv_done``. The
commit clears the bias bit in the cache entry, queues the table word write in
the drain and makes the page's entries drainable. The held reads are issued
uncached once the table word and every line of the page that was in the
buffer at the commit have been accepted by memory.

Each receiver checks the message against its own state, and a message that
the state does not expect stops the check with an error (for example a read
completion for a slot that was never issued, or ``inv_done`` without an
invalidate). A bias-cache eviction (an install of another block) and a
refill that returns an uncorrectable table word can each happen once.

Pipeline model
--------------

The pipeline model keeps the slice's tables as registers: the merge entries
with state, age, two row versions, rows still to be written and lookup
state, the tag list, the tracker slots, the read request register, the bias
cache entry of the block, the lookup result register, the refill, flip and
table-write state and the drain with its beat registers. One rule is one core
cycle, and its parameters are the inputs of that cycle: a write, a read, a
read completion, ``mc_wr_ready``, ``mc_rd_ready``, refill data, ``inv_done``
and an eviction. The stalls and bypasses are the ones the design states:

* a write in the slice input register is matched against the entries, and an
  entry the drain selects in that cycle counts as draining
* the match register writes row 0 in the next cycle and row 1 in the one after
* an entry is drainable only after both rows of its last write are in
* one bias SRAM access per cycle with the result in the next cycle, in the
  order install or commit write, input register, entry retry, read lookup
* the flip compare in the lookup-result cycle against every slot and the read
  arriving in that cycle
* the held reads' release after the page's lines are accepted by memory
* a refill of a block whose table write is still in the drain waits for it
* the top sends a slice no writes in consecutive cycles

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - The device cache never holds a line of a page whose committed bias is
       host. A host completion is refused while the device cache holds the
       line.
   * - Data
     - With the buffer empty, memory holds the last accepted write of every
       line. A read served by memory is never older than a completed write,
       and no line in the device cache is older than a completed write. The
       drain never sends a line whose two rows come from different writes.
   * - Order
     - Two writes to one line reach memory in acceptance order. A read held by
       a flip is issued only after the page's waiting lines are accepted.
   * - Deadlock
     - Message model: from every state a state with all tags and slots free is
       reachable (Rumur ``liveness``), and no state is stuck. Pipeline model:
       traffic can end in any cycle, after which memory and the device cache
       answer at once, and every write and read must complete within 24 cycles.

To show that the checks are not passed by a model that never gets there, each
model has cover statements for the cases that matter: a merge, a held read, a
cacheable read that completes, a committed flip and a refill that waits for the
table write. The message model also covers two entries on one line and an
install from an uncorrectable word, and the pipeline model a quiet slice after
the end of traffic. Rumur counts a cover that is never hit as an error.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Message model
     - Pipeline model
   * - Lines, pages, bias blocks
     - 2, 2 (one line each), 1
     - 2, 2 (one line each), 1
   * - Merge entries, tags, tags per entry
     - 2, 3, 2
     - 2, 3, 2
   * - Tracker slots
     - 2
     - 2
   * - Writes, reads per run
     - 3, 2
     - 3, 2
   * - Evictions, uncorrectable table words
     - 1, 1
     - 1, 0
   * - Initial bias
     - every combination, device-biased lines start in the device cache
     - the same

Three tags with two per entry make a full tag list, so a third write to a line
takes a second entry. Two pages in one block make two flips write the same
table word.

Decisions
---------

The design leaves the following open, and the models take these choices:

* The flip unit stays busy from the compare until its table word and every
  line of its page that was buffered at the commit have been accepted. Reads
  to the page are held for that whole time, and a second flip waits.
* Entries that wait for a flip of another page retry when the flip unit goes
  idle, and entries that missed retry after an install. A retry trigger in the
  same cycle as a lookup result wins over the result.
* A lookup result is dropped when its entry or slot has changed state since
  the lookup (made bias-ok by a commit, or held by a compare).
* A write that merges does not use its lookup slot. A new entry whose
  input-register cycle loses the SRAM to an install or a commit retries.
* The drain reads row 0 in its select cycle and row 1 in the next, the
  earliest timing the SRAM allows.
* Memory serves a read with the data it holds when it accepts the request.
* The device cache's ``inv_ack`` is taken to mean that the page's lines are
  gone at that moment.
* A read counts as issued from the cycle it is selected into the read request
  register, and an install never replaces the way hit by the lookup result of
  the same cycle (see the counterexamples below).

What the models leave out
-------------------------

The device's own writes and dirty lines in the device cache are not modelled,
so a dropped line loses nothing. A single bias block stands for the whole
cache, an eviction by another block is one budgeted event, and the two ways,
their check bits and a corrupted entry (which the design treats as a miss) are
covered only as that eviction. Pages hold one line each, so a page compare is
also a line compare. Both write beats are accepted together, and the two read
completion beats are one event. Credits for completions and invalidates,
``inv_ready`` back-pressure, steering and pacing at the top other than the
two-cycle write spacing, configuration apply and resets are outside both
models. The pipeline model has no uncorrectable table word (the message model
covers it), and its silent device-cache drops are left out because they only
remove lines.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (4 threads)
     - Result
   * - Message model
     - 3,392,979
     - 17,208,591
     - 165 s
     - no error
   * - Pipeline model
     - 2,570,886
     - 6,548,934
     - 116 s
     - no error

The times are from one ``make model`` run on a shared machine under full load,
which took 5 min 9 s with generation and compilation. Most of the message
model's time goes to the liveness check, and without it the same state space
takes 23 s. The pipeline model replaced Rumur's liveness check with the
bounded completion check because the liveness check made it about ten times
slower.

Counterexamples
---------------

Each counterexample below was found with the rule as first written and passes
with the rule now in the model. Each becomes a directed testbench case under
the name given.

.. list-table::
   :header-rows: 1

   * - Test case
     - Model
     - Trace
     - Rule now
   * - Younger same-line entry drains first
     - message
     - Two writes to line L share entry A and fill its tag list while the
       block misses. A third write to L takes entry B. After the refill
       installs a host-biased block, B is looked up before A retries, so B is
       the oldest drainable entry and reaches memory first. A follows and
       memory ends with older data.
     - An entry is not drainable while an older entry of the same line is
       waiting.
   * - Uncorrectable table word on a host page
     - message
     - Page P is host-biased and a write to line L is bias-ok in the buffer.
       The block is evicted, a device read to L misses, and the refill returns
       an uncorrectable word, which installs every page device-biased. The read
       is issued cacheable and the device cache installs the old L. The write
       then drains and completes while the device cache still holds the old
       line.
     - A block installed from an uncorrectable word is marked uncertain (bit
       32 of the table word, which the flip's table write keeps), and a device
       read to an uncertain block is issued uncached.
   * - Install in the cycle a flip starts
     - pipeline
     - A write to device-biased page P gets its lookup result in cycle c and
       starts the flip. In cycle c a refill of another block installs into
       the way of P's block, because the victim rule only sees the flip
       registers, which are still idle. ``inv_done`` later finds the entry
       gone, and the commit would clear a bit of another block.
     - An install never replaces the way hit by the lookup result of the same
       cycle.
   * - Read issued in the flip compare cycle
     - pipeline
     - A cacheable read to page P is selected into the read request register
       in cycle c, and in cycle c a write's lookup result starts the flip of
       P. The compare sees the read as not issued and holds it, but the
       request register sends it. The flip does not wait for it, the
       invalidate goes out, and the device cache installs the line after the
       invalidate.
     - A read selected for issue in the compare cycle counts as issued.

The first counterexample needs a retry delayed past a younger entry's lookup.
In the pipeline model at two entries the older entry always retries within a
cycle, and the rows rule keeps the younger one back until then, so it cannot
occur there. It does occur with three entries: an older entry on another line
waits on the same install, so A retries a cycle later and B, looked up from
the input register in the cycle after the install, drains first. That run used
three entries, four tags, four writes, one slot, no reads and no eviction. With
the rule it passes with 100,570 states in 3 s, given a completion bound of
40 cycles (24 is too short for four writes).

Rules seen to fail
------------------

Each stated rule is a constant at the top of its model, and each was switched
off once to see that the checks catch its loss. The retry on an idle flip unit
was removed by editing a copy. The pipeline runs other than the refill rule
used two writes and two tags to save time, and a copy of the message model
with a rule switched off also makes ``make model`` fail.

.. list-table::
   :header-rows: 1

   * - Rule switched off
     - Model
     - First failing check
   * - An entry the drain selects counts as draining for the match
     - pipeline
     - memory ends with the last accepted write
   * - Drainable only after both rows are in
     - pipeline
     - memory ends with the last accepted write
   * - A refill waits for the block's table write
     - both
     - device cache holds only device-biased pages
   * - Held reads wait for the page's lines
     - message
     - held read issued before the page's lines
   * - Waiting entries retry when the flip unit goes idle
     - pipeline
     - requests still open after the end of traffic
