Bagpipe-PRS interface
=====================

This is what you see at the ports and registers of ``prs_top``, and at the
ports of ``prs_slice`` for integration. Edge ``k`` is the ``k``-th rising edge
of ``core_clk`` after a request is presented, so a request is sampled at edge
0. The count rules, the pipeline and the walk are described in the Bagpipe-PRS
specification; this page gives every rule that a testbench needs.

The ports and registers are the same in both sizes of the unit, 128 registers
a slice (the released build) and 96 (its derivative). Only the set of valid
register IDs differs: every ID from 0 to 1023 is valid at 128, and only 0 to
767 at 96 (see Invalid IDs).

Top ports
---------

Lanes are eight wide, and lane ``i`` of a bus occupies bits ``10i + 9`` to
``10i`` (``7i + 6`` to ``7i`` for slice indices). Budgets count from the mean
clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 1.176 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``rn_share_valid``
     - in
     - 8
     - core_clk
     - share lane valid
   * - ``rn_share_preg``
     - in
     - 80
     - core_clk
     - register ID to share, one per lane
   * - ``rn_alloc_valid``
     - in
     - 8
     - core_clk
     - allocation lane valid
   * - ``gr_valid``
     - out
     - 8
     - core_clk
     - answer for share lane ``i`` of the request sampled two edges earlier
   * - ``gr_ok``
     - out
     - 8
     - core_clk
     - share granted (0 when ``gr_valid`` is 0)
   * - ``gr_group``
     - out
     - 6
     - core_clk
     - group tag of the answered request (the head when it was checked)
   * - ``gr_hold``
     - out
     - 1
     - core_clk
     - the answered request was held and is not a group
   * - ``al_valid``
     - out
     - 8
     - core_clk
     - allocation lane ``i`` received a register
   * - ``al_preg``
     - out
     - 80
     - core_clk
     - allocated register ID (0 when ``al_valid`` is 0)
   * - ``cm_valid``
     - in
     - 8
     - core_clk
     - commit lane valid
   * - ``cm_preg``
     - in
     - 80
     - core_clk
     - register ID whose mapping is released
   * - ``fl_valid``
     - in
     - 1
     - core_clk
     - flush
   * - ``fl_group``
     - in
     - 6
     - core_clk
     - tag of the oldest group to undo
   * - ``rp_clk``
     - in
     - 1
     - 
     - register-port clock, 5.0 ns, asynchronous to ``core_clk``
   * - ``rp_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``rp_req``
     - in
     - 1
     - rp_clk
     - request (level)
   * - ``rp_write``
     - in
     - 1
     - rp_clk
     - 1 for a write
   * - ``rp_addr``
     - in
     - 16
     - rp_clk
     - byte address, bits 1 and 0 ignored
   * - ``rp_wdata``
     - in
     - 32
     - rp_clk
     - write data
   * - ``rp_ack``
     - out
     - 1
     - rp_clk
     - acknowledge (level)
   * - ``rp_rdata``
     - out
     - 32
     - rp_clk
     - read data, valid while ``rp_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in ``func``
   * - ``scan_in``
     - in
     - 17
     - 
     - scan chain inputs (16 ``core_clk`` chains, chain 16 on ``rp_clk``)
   * - ``scan_out``
     - out
     - 17
     - 
     - scan chain outputs

.. list-table:: Port budgets in ``func`` (the specification's)
   :header-rows: 1

   * - Ports
     - Edge of the outline
     - Budget
   * - ``rn_*``
     - notch
     - input 470 ps
   * - ``gr_*``, ``al_*``
     - notch
     - output 470 ps
   * - ``cm_*``, ``fl_*``
     - south
     - input 640 ps
   * - ``core_clk``, ``core_rst_n``
     - south
     - clock, and a reset asserted asynchronously
   * - ``rp_*``
     - west
     - input and output 2.5 ns on ``rp_clk``
   * - ``scan_*``
     - south
     - 40% of the clock in every mode

Rename and grant
----------------

A request is sampled at edge 0 and answered by the outputs that change just
after edge 1, which you sample at edge 2. For each share lane ``i`` that was
valid, ``gr_valid[i]`` is 1 and ``gr_ok[i]`` says whether the share was
granted. For each allocation lane that was valid, ``al_valid[i]`` says
whether it received a register, and ``al_preg[i]`` carries it. ``gr_group``
carries slice 0's log head as it was when the request was checked, which is
the request's group tag when it was a group. ``gr_hold`` is 1 when the
request was held. In a cycle with no valid share or allocation lane,
``gr_hold`` still shows the flush, walk and reset holds, and ``gr_group`` the
head. A held request is not a group: every valid share lane is
refused, no allocation lane receives a register, and no tag is used. You must
present a held group again. A request with a valid allocation lane is also
held when no slice shows a valid offer in its cycle (``rsp_offer_valid`` low
in all eight), so you can repeat allocation lanes while every register is in
use without using tags. Note that this hold depends on offers, not on free
registers. A request held in this way while a register is free receives a
register at its next try, when you present it two or more cycles later (see
the specification, Picker).

Around a core reset the answers follow the top's reset. With ``core_rst_n``
falling before edge ``A`` and rising before edge ``E`` (see the
specification, Reset), requests sampled at ``A`` are answered normally.
Every request sampled from ``A + 1`` to ``E + 3`` is answered with the reset
values: ``gr_hold`` 1, and ``gr_valid``, ``gr_ok``, ``gr_group``,
``al_valid`` and ``al_preg`` 0, whatever its lanes carry. A request sampled
at ``E + 4`` is held by the slices' reset and answered like any held request,
with ``gr_valid`` 1 on its valid share lanes. Requests sampled at ``E + 5``
are the first that can be accepted.

Every group that is not held uses a tag, even when none of its lanes
succeeds, and you must count it toward the limit of 63 uncommitted groups
until it and every older group have committed.

Commit lanes take effect at edge 2 after sampling. A flush sampled at edge
``t`` that meets no walk holds the request sampled at ``t``, and, when it has
groups to undo, every request until edge ``t + n + 2``. ``gr_hold`` shows
which. In the ECO revision every flush also holds the request sampled at
``t + 1``, and a flush with groups to undo holds every request until edge
``t + n + 3``. In the base revision, a flush sampled during a walk whose last
decrement is at edge ``R`` (``t + n + 3`` for the flush that started it) is
either dropped or kept, and a kept flush undoes ``k = d - m`` more groups
(``d`` and ``m`` as in the specification) once the walk ends, so requests
sampled up to ``R + k + 1`` are held and the first accepted one is sampled at
``R + k + 2``. In the ECO revision, a flush sampled at ``s`` during a walk
whose last decrement is at edge ``R`` (``t + n + 4`` for the flush that
started it) either is dropped, and then requests sampled up to
``max(R, s + 2) - 1`` are held, or retargets the walk to ``k`` more groups
and moves ``R`` to ``max(R, s + 4) + k``, and then requests sampled up to
``R - 1`` are held. The first accepted request is sampled at the end of that
window.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Several share lanes of one group name one register
     - Ranks follow lane order. Lanes of rank 0, 1 and 2 are granted while
       the count plus the rank stays at most 6 and the register is not free;
       the fourth and later lanes are always refused.
   * - Share and allocation lanes valid in one cycle
     - Both are served; they are one group with one tag.
   * - Share of register ``r`` in the same cycle as the commit of its last
       mapping
     - The share is checked against the count before the commit, so it is
       granted if the count allows. The increment and the decrement are
       applied together and the count is unchanged.
   * - Share of ``r`` one cycle after the commit of its last mapping
     - Refused, and the error bit for a share of a free register is set.
   * - Share of ``r`` two or more cycles after that commit
     - Refused (the count is 0), with the same error bit.
   * - Share of ``r`` in the group after one whose shares of ``r`` were granted
     - Checked against the count plus those grants.
   * - Share of a register allocated two or more cycles earlier
     - Checked against count 1.
   * - Several commit lanes name one register
     - All are applied at one edge. Those beyond the count are dropped and
       set the error bit for a commit of a free register.
   * - Commit of a free register
     - Dropped, and ``ERROR[2]`` is set.
   * - Invalid ID beside a valid ID of the same slice, in share or commit
       lanes of one cycle
     - The valid lane is served as if the invalid one were absent (see
       Invalid IDs).
   * - More allocation lanes than valid offers, with at least one valid
       offer
     - The lowest requesting lanes are served in slice order from the start
       slice; the rest get ``al_valid`` low.
   * - Flush and rename sampled in one cycle
     - The rename is held; the flush is taken.
   * - Flush with ``fl_group`` equal to the head
     - Nothing is undone. Only the rename sampled with it is held, and in the
       ECO revision also the one sampled one edge later.
   * - Flush to a group that an earlier flush has undone, whether or not
       that walk is still running
     - Dropped, as long as no new group has taken that tag again. Once a
       new group has the tag, a flush to it undoes the new group. Only the
       rename sampled with it is held, and in the ECO revision also the one
       sampled one edge later.
   * - Allocation lanes valid and no slice shows a valid offer in that cycle
     - The request is held (``gr_hold`` high) and uses no tag. This also
       happens while a register is free, in the one or two cycles after a
       request with a share or allocation lane that did not take it, whether
       or not a flush or a walk held that request. Presented again two or more
       cycles later, the request receives a register.
   * - Flush sampled while a walk runs (base revision)
     - Dropped if its target is already being undone, otherwise held in one
       entry (the older of two kept) and started when the walk applies its
       last decrement. Renames stay held until both are restored, up to
       ``R + k + 1`` as stated above.
   * - Flush sampled while a walk runs (ECO revision)
     - Dropped when its target is already being undone (``d = 0`` or
       ``d <= m``, as in the specification). Otherwise it retargets the walk
       two edges after it is sampled and moves the last decrement as stated
       above. The walk reads on through its own groups and then the new
       ones; after its last read, the reads pause until the edge after the
       retarget. Renames stay held, without a break,
       until then.
   * - Commit sampled during a walk
     - Applied as usual; walk decrements are applied first at the same edge.
   * - Two register-port accesses
     - Never overlap: a new request waits until ``rp_ack`` has fallen.

Register port
-------------

You raise ``rp_req`` with ``rp_write``, ``rp_addr`` and ``rp_wdata`` stable,
and keep them stable until ``rp_ack`` rises. ``rp_rdata`` is valid while
``rp_ack`` is high for a read, and has no meaning for a write. You then drop
``rp_req``, and the unit drops ``rp_ack``. You may raise ``rp_req`` again once ``rp_ack`` is low. An access takes about
ten ``rp_clk`` cycles; the order of a register-port access against rename,
commit and flush traffic in the same few cycles is free.

In reset:

* ``rp_ack`` falls with ``rp_rst_n`` and stays 0, with ``rp_req`` ignored,
  until the fourth ``rp_clk`` edge after ``rp_rst_n`` rises. An access in
  progress is abandoned. An abandoned write has taken effect once, on the
  register that it named, or not at all. A request raised in the first
  ``rp_clk`` cycle after the reset ends is served once the unit has left
  reset;
* ``rp_req`` may stay high through ``rp_rst_n``. It is then served as a new
  request once the unit has left reset, and ``rp_ack`` stays 0 from the fall
  of ``rp_rst_n`` until then;
* during a core reset, a request is not acknowledged until the core reset
  ends; an acknowledge already raised completes with its data;
* ``core_rst_n`` takes effect inside the unit two ``core_clk`` edges after
  it is asserted, and requests sampled at the first edge after it falls are
  still answered (see the specification, Reset);
* at power-up, hold each reset low for at least four edges of its clock,
  because the reset synchronizers' output stages start unknown. Outside
  power-up a reset may have any width;
* a count read whose probe reaches a slice in reset reads 0.

Registers
---------

Unlisted addresses read 0 and ignore writes. Writes to the registers listed as
read are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - ``0x0000``
     - ``STATUS``
     - read
     - [5:0] slice 0's log head, [8] walk busy, [9] renames held
   * - ``0x0004``
     - ``ERROR``
     - read, write 1 to clear
     - [0] share of a free register, [1] share of an invalid ID, [2] commit
       of a free register, [3] commit of an invalid ID
   * - ``0x0008``
     - ``GROUPS``
     - read
     - groups accepted since reset or the last clear, modulo 2^32
   * - ``0x000C``
     - ``FLUSHES``
     - read
     - flushes sampled since reset or the last clear, modulo 2^32
   * - ``0x0010``
     - ``CONTROL``
     - write
     - [0] write 1 to clear ``GROUPS`` and ``FLUSHES``; reads 0
   * - ``0x1000`` + 4 x ID
     - ``COUNT``
     - read
     - [2:0] the count of register ``ID`` (0 to 1023); 0 for an invalid ID

``STATUS[8]`` is slice 0's ``rsp_walk_busy``, so in the ECO revision it is
also set in the edge after a flush is registered. ``STATUS[9]`` is the hold
that the top applies in the current cycle. ``GROUPS`` and ``FLUSHES`` count at
the edge after sampling, and ``FLUSHES`` counts every flush that the top
registers outside reset, including those dropped or with nothing to undo.

Error bits
----------

``ERROR`` holds four sticky bits. Each slice reports its error events on
``rsp_error`` for one cycle, in the bit order of ``ERROR``. The top merges the
eight slices' events by OR, registers them once beside the register map and
sets the bits at the next edge. An event never changes a count, and several
events of one kind in one cycle, in one slice or in several, set the one bit.
Edges in the table count from the edge at which the top samples the lane
(edge 0).

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
     - Raised by
     - ``rsp_error`` high in the cycle after edge
     - ``ERROR`` set at edge
   * - 0
     - share of a free register
     - a valid share lane of a group whose register fails the free test
       (``count + inc - commits_pending < 1``), whatever its rank
     - 1
     - 3
   * - 1
     - share of an invalid ID
     - a valid share lane of a group whose ID is invalid
     - 1
     - 3
   * - 2
     - commit of a free register
     - the commits of one register in one cycle that exceed its count at the
       edge where they are applied, after that edge's walk decrement
     - 2
     - 4
   * - 3
     - commit of an invalid ID
     - a valid commit lane whose ID is invalid
     - 2
     - 4

Share events are raised only for a request that is a group. The share lanes
of a held request (the flush cycle, a walk, reset or the offer hold) are not
checked and raise no event. Commit events do not depend on the holds, so a
commit error is raised during a flush, a walk or a held cycle as at any other
time. Only commits sampled while the top is in reset are dropped without an
event.

You clear bits by writing 1 to them at ``0x0004`` (``rp_wdata[3:0]``). When a
write clears a bit in the same cycle as a new event sets it, the bit stays
set. A core reset clears every bit and the events in flight. The events
reach you only through ``ERROR``.

Invalid IDs
-----------

An ID is invalid when its index (ID bits 9 to 3) is ``REGS_PER_SLICE`` or
more.

.. list-table::
   :header-rows: 1

   * - Size
     - Invalid indices
     - Invalid IDs
     - Their ``COUNT`` addresses
   * - 128 registers a slice
     - none
     - none
     - none
   * - 96 registers a slice
     - 96 to 127 of every slice
     - 768 to 1023
     - ``0x1C00`` to ``0x1FFC``

The core must not send an invalid ID. When one arrives, the unit changes no
count and no offer for it, and it never allocates an invalid ID (``al_preg``
always carries a valid one).

.. list-table::
   :header-rows: 1

   * - Lane or access
     - Outcome
   * - Share lane of a request that is a group
     - Refused: ``gr_valid[i]`` is 1 and ``gr_ok[i]`` is 0 in the answer that
       you sample at edge 2. ``ERROR[1]`` is set at edge 3, and ``ERROR[0]``
       is not. The request is still a group, even when this is its only valid
       lane: it takes a tag (``gr_group``), counts toward the limit of 63
       uncommitted groups and in ``GROUPS``, and its other lanes are served as
       usual.
   * - Share lane of a held request (the flush cycle, a walk, reset or the
       offer hold)
     - Answered like every share lane of a held request, with ``gr_ok`` 0
       and ``gr_hold`` 1. No error bit is set and no tag is used.
       ``gr_valid`` is 1, except for requests that the top's reset answers
       with its reset values (see Rename and grant).
   * - Commit lane
     - Dropped: no count changes. ``ERROR[3]`` is set at edge 4, also when
       the commit is sampled during a flush, a walk or a held cycle.
   * - Count read (``COUNT``, ``0x1000`` + 4 x ID)
     - Reads 0 and takes as long as any other access. No error bit is set.

Where an invalid ID meets other requests:

* Several lanes with invalid IDs in one cycle are each refused or dropped,
  and set their bit once.
* An invalid ID beside a valid ID of the same slice in one cycle does not
  change how the valid lane is served. A share lane's rank counts only
  earlier lanes with its own 10-bit ID, so an invalid lane takes none of the
  three grants that a register can receive in a group. A valid commit is
  applied at edge 2 while the invalid one beside it is dropped. The invalid
  lane sets ``ERROR[1]`` or ``ERROR[3]``, and ``ERROR[0]`` or ``ERROR[2]`` is
  set only by the valid lane's own rules.
* During a flush walk, share lanes with invalid IDs are held as above, and
  commit lanes with invalid IDs are dropped with ``ERROR[3]``. The walk's
  decrements and the valid commits beside them are applied as usual. In the
  ECO revision the request sampled one edge after each flush is held as
  well, with the same outcome.
* A count read of an invalid ID during a walk reads 0, as at any other time.

Slice ports
-----------

These face the top. Every ``req_*`` port except ``req_group_valid`` comes
from a top register. ``req_group_valid`` is the top's registered lane flag
cleared in the same cycle by the offer hold, which reads the
``rsp_offer_valid`` of all eight slices, so it arrives later in the cycle
(see the specification, Offer hold budget). ``rsp_*`` go to top logic. Lane
``i`` of an index bus occupies bits ``7i + 6`` to ``7i``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - the top's synchronized core reset, registered again in the slice
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan
   * - ``req_share_valid``
     - in
     - 8
     - share lane valid and steered to this slice
   * - ``req_share_index``
     - in
     - 56
     - register index of each share lane (shared by all slices)
   * - ``req_share_rank``
     - in
     - 16
     - rank of each share lane, 2 bits a lane
   * - ``req_group_valid``
     - in
     - 1
     - some rename lane is valid and the top's offer hold does not apply;
       the slice applies its own holds on top
   * - ``req_offer_taken``
     - in
     - 1
     - this slice's previous offer was allocated
   * - ``req_commit_valid``
     - in
     - 8
     - commit lane valid and steered to this slice
   * - ``req_commit_index``
     - in
     - 56
     - register index of each commit lane (shared)
   * - ``req_flush_valid``, ``req_flush_group``
     - in
     - 1, 6
     - the top's flush register
   * - ``req_probe_valid``, ``req_probe_index``
     - in
     - 1, 7
     - count probe for this slice
   * - ``rsp_grant_ok``
     - out
     - 8
     - grant per lane, 0 on lanes not steered here
   * - ``rsp_offer_valid``, ``rsp_offer_index``
     - out
     - 1, 7
     - offer register; the index is below ``REGS_PER_SLICE`` while the offer
       is valid, and 0 or the last valid offer's index while it is not
   * - ``rsp_walk_busy``
     - out
     - 1
     - walk running or slice in reset; in the ECO revision also the edge
       after a flush is registered
   * - ``rsp_log_head``
     - out
     - 6
     - log head
   * - ``rsp_probe_count``
     - out
     - 3
     - count of the probed register, one cycle after the probe, else 0
   * - ``rsp_error``
     - out
     - 4
     - error events, one cycle wide, in the bit order of ``ERROR``

At a slice's ports, an index of ``REGS_PER_SLICE`` or more on a valid
``req_share_valid`` lane gives 0 on that lane of ``rsp_grant_ok``. When
``req_group_valid`` is high and the slice holds nothing itself
(``req_flush_valid`` and ``rsp_walk_busy`` low), such a lane also raises
``rsp_error[1]`` for one cycle from the next edge. Such an index on a valid
``req_commit_valid`` lane raises ``rsp_error[3]`` for one cycle from the
second edge, whatever the holds, and a probe of such an index returns
``rsp_probe_count`` 0.
