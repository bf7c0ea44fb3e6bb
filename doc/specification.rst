Bagpipe-PRS specification
=========================

Bagpipe-PRS is the physical register sharing and reclamation unit of an 8-wide
out-of-order server core. It keeps a 3-bit share count for each physical
register, 1,024 of them in the released build and 768 in its derivative of 96
registers a slice. Rename allocates free registers and shares live ones
(eliminated moves, load-reuse hits, value-predicted destinations), commit
releases old mappings, and a register is free again when its count returns to
zero. A delta log of the last 64 rename groups lets a flush undo the counts of
the groups it squashes.

The unit is built in ASAP7 at 850 MHz (period 1.176 ns) at two levels:
eight copies of one hardened slice (``prs_slice``, instances ``u_slice_0``
to ``u_slice_7``) and a top (``prs_top``) around them. Every port, register
and outcome that you can observe is listed in the interface description
(Bagpipe-PRS interface). This document gives the function, the pipeline,
the clocking and the physical plan with its derived sizes.

Register IDs
------------

A physical register ID is 10 bits, ``{index[6:0], slice[2:0]}``. Slice ``s``
owns the registers whose low three bits equal ``s``. The number of registers
in a slice is ``REGS_PER_SLICE``, set once per build in a sizing header and
never overridden at an instance. Each size has its own header
(``rtl/size128/prs_config.vh``, ``rtl/size96/prs_config.vh``), and the
build's ``SIZE`` picks one (Bagpipe-PRS integration notes, Size and
revision). The accepted range is 64 to 128 in steps of 32, so that the log
(2 bits a register) fills whole 64-bit macros: 2, 3 or 4 macros a slice.

The released value was chosen so that a slice synthesizes to about 20,000
cells: the first synthesis gave 15,695 cells at 96 registers and a trial gave
20,358 at 128, so the released build has 128 registers a slice and holds
1,024 registers in 32 log macros. The derivative keeps the plan's 96
registers a slice, 768 registers in 24 log macros, and is built from the same
RTL and scripts (see Derivative of 96 registers a slice).

An index at or above ``REGS_PER_SLICE`` is an invalid ID. At 128 every 7-bit
index is valid, so the invalid-ID rules below cannot be reached in the
released build. In the derivative, indices 96 to 127 of every slice are
invalid, which are the IDs 768 to 1023, so its valid IDs are exactly 0 to
767.

Lanes and groups
----------------

Rename has eight share lanes (``rn_share_valid``, ``rn_share_preg``) and
eight allocation lanes (``rn_alloc_valid``). They are independent, so one
cycle can carry eight shares and eight allocations. Commit has eight lanes
(``cm_valid``, ``cm_preg``). With eight of each the unit takes 24 count
updates a cycle.

The rate of 24 is a peak that lasts for a bounded window. Each cycle at full
rate raises the sum of all counts by 8, and that sum cannot pass 7 times the
number of registers, so without flushes the commits must in the long run
balance the increments, and the sustained rate is at most 16. The throughput
figure is therefore measured as count updates that are applied (granted
shares, allocations and applied commits, never refused or dropped lanes) over
a window of 256 cycles at full rate, starting with three quarters of the
registers mapped at count 1, and it leaves out the drain after the window. The
same window gives the activity for power.

A rename group is a cycle in which at least one share or allocation lane is
valid and the unit is not holding renames. Every group takes one group tag (6
bits) and one log entry, even if nothing in it is granted, and counts toward
the limit of 63 uncommitted groups (see Flush and walk) until it and every
older group have committed. A cycle with a valid allocation lane in which no
slice shows a valid offer is held and takes no tag (see Holding renames), so a
core that retries its allocation lanes while every register is in use spends
no log entries on the retries. The group tag is the slices' log head before
the group, and the head then advances by one. Every slice sees every group,
advances its own head and writes its whole log word, zeros included, so the
eight heads are always equal.

Count rules
-----------

Allocation sets a free register's count to 1. A granted share adds 1. A
commit subtracts 1. A flush subtracts each squashed group's logged
increments. A count never passes 7 and never goes below 0.

Share lanes carry a rank, computed in the top before the lanes are
registered: the number of earlier valid share lanes of the same group with
the same 10-bit ID, saturated at 3. A share of register ``r`` in a lane of
rank ``k`` is granted when all of these hold:

* the ID is valid;
* the free test passes: ``count + inc - commits_pending >= 1``;
* the saturation test passes: ``count + inc + k <= 6``;
* ``k < 3``.

Otherwise it is refused and the core allocates instead. ``count`` is the
count register, ``inc`` the granted increments of the previous group that
have not yet reached the count, and ``commits_pending`` the number of commit
lanes of ``r`` that were sampled one cycle before the group and have not yet
reached the count (see the visibility table below). The conditions are
monotone in ``k``, so the lanes of one register that are granted are always
its lowest ranks, and at most three shares of a register are granted in a
group.

A share of a free register (free test fails) and a share of an invalid ID are
refused and each raises its own error event (an invalid ID raises only the
invalid-ID event). The shares of a held cycle are not checked and raise no
error event. Commits are not held, so a commit error is raised in a held cycle
as in any other. A commit of an invalid ID is dropped with an error event. A
commit of a register whose count, at the edge where the commit is applied, is
lower than the number of commits of it in that cycle is applied as far as the
count allows and the rest is dropped with an error event. Error events set
sticky bits in the ``ERROR`` register and never corrupt a count.

Visibility by cycle
~~~~~~~~~~~~~~~~~~~

Edge ``k`` is the ``k``-th rising edge of ``core_clk`` after the ports
present a request, so a request is sampled into the top's input registers at
edge 0. The table gives, for a group sampled at edge ``t``, which earlier
updates its checks see.

.. list-table::
   :header-rows: 1

   * - Update, sampled at edge
     - Applied to the count at edge
     - Seen by the free test of a group at ``t``
     - Seen by the saturation test of a group at ``t``
   * - share of a group at ``t - 1`` or earlier
     - sample + 2
     - yes (``inc`` bypass for ``t - 1``)
     - yes
   * - commit at ``t - 2`` or earlier
     - sample + 2
     - yes (in the count)
     - yes
   * - commit at ``t - 1``
     - ``t + 1``
     - yes (``commits_pending``)
     - no
   * - commit at ``t`` (same cycle)
     - ``t + 2``
     - no
     - no
   * - allocation of a group at ``t - 1`` or earlier
     - sample + 2
     - not needed (the core learns the register at sample + 2)
     - not needed

A share and the last commit of the same register in one cycle therefore
leave the count unchanged: the increment and the decrement reach the count at
the same edge, so the register is never free in between. A share one cycle
after the last commit is refused, because that commit is pending.

Count update
~~~~~~~~~~~~

At every edge, for every register, the slice computes:

#. ``up = count + inc + take``, where ``take`` is 1 when the register was
   allocated in the group two cycles earlier;
#. ``after_walk = up - min(walk, up)``, where ``walk`` is the logged
   increment being undone at this edge (0 outside a walk);
#. ``count_next = after_walk - min(commits, after_walk)``, where
   ``commits`` is the number of valid commit lanes of the register sampled
   two cycles earlier. If ``commits > after_walk`` the error event for a
   commit of a free register is raised.

Picker
------

Each slice offers one free register a cycle on ``rsp_offer_valid`` and
``rsp_offer_index`` from its offer register. Only indices below
``REGS_PER_SLICE`` are candidates, so an offer never names an invalid ID. A
register is eligible when its count is 0, it has no granted increment
pending, and it is neither the register offered now (its take decision is
being made) nor the register offered one cycle earlier (its take may still be
reaching the count). The offer register loads the lowest eligible index at
every edge. With none eligible and the current offer not kept (below), the
offer is invalid. Its index is then 0, or in the cycle after a valid offer,
that offer's index, so that the late ``req_group_valid`` reaches only the
valid bit.

An offer that is not taken is replaced by the next eligible register. When
no other register is eligible, the offer register keeps the current offer
instead, provided that ``req_group_valid`` was low in its cycle (no rename
lane, or a request that the offer hold held). A rename held by a flush or a
walk raises it, as a group does. An offer can only be taken in a cycle in
which the top passes a group, and an offered register stays at level 0 until
it is taken, because a share of a free register is refused. A kept offer is
therefore still free, and it is never allocated twice. A lone free register
drops out of its slice's offer only for the one or two loads after a cycle
with ``req_group_valid`` high, which keeps eight allocations a cycle, since a
slice whose offer was taken shows a new register in the next cycle. A request
held by the offer hold passes no group, so from the second cycle after it
on, every slice that has a free register shows a valid offer in every cycle
until ``req_group_valid`` is high again, and the request finds one when it is
presented again two or more cycles later.

The search takes one cycle, from the slice's level registers to its offer
register. A register's level is its count plus its pending increments, kept in
flip-flops for the grant check, so eligibility is a zero test of the level and
two compares against the current and the previous offer. The choice to keep
the current offer uses ``req_group_valid``, which arrives late (see Offer
hold budget), only in the last gate before the valid bit. The indices are
split into sections of eight (12 sections at 96 registers, 16 at 128). Each
section finds its lowest eligible register with a priority encoder, and the
lowest section that has one gives the index as ``{section, position}``.

Allocation
----------

The top keeps a start slice, 0 after reset. At edge 1 the allocation lanes
that were valid at edge 0, in ascending lane order, receive the valid offers
in slice order from the start slice upwards (modulo 8). A lane that finds no
offer left gets ``al_valid`` low and must be requested again. After a cycle
with at least one allocation the start slice becomes the slice after the one
that gave the last allocation. Each slice whose offer was taken is told with
``req_offer_taken``, and sets the count of that register to 1 at edge 2.

The allocated ID is ``{offer_index, slice}``. Allocation happens only in a
group, so a held cycle allocates nothing.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Edge
     - Top
     - Slice
   * - 0
     - Rename, commit and flush lanes registered beside their pins. Share
       ranks and per-slice lane valids computed before this edge.
     - Offer register holds one eligible index.
   * - 1
     - Grant register (OR of the slices' ``rsp_grant_ok``), allocation
       register, taken flags, group tag from slice 0's head, hold.
     - Grant check is combinational from the top's registers to
       ``rsp_grant_ok``. Granted increments and commit lanes registered.
       Head advances. Offer register reloads.
   * - 2
     - ``gr_*`` and ``al_*`` have been driven from the edge-1 registers for
       one cycle and are sampled by the core.
     - Counts take the granted increments, the taken offer, the commits and
       the walk decrements. The group's log word is written at its tag.

A grant therefore reaches its port two cycles after the request, one inside
the limit of three. The grant check reads the previous group's granted
increments from the slice's own register, so shares of one register in
back-to-back groups are counted.

Holding renames
---------------

The unit holds renames when any of these is true in the cycle in which the
top checks a sampled group:

* the top's flush register holds a flush sampled at the same edge as the
  group (the slices see that flush only in this cycle);
* slice 0 reports ``rsp_walk_busy`` (a walk is running, or the slice is in
  reset);
* the top is in reset (its answer registers then hold their reset values);
* some allocation lane of the group is valid and no slice shows a valid
  offer in this cycle (``rsp_offer_valid`` is low in all eight).

A held cycle is not a group. Its valid share lanes are answered with
``gr_valid`` high and ``gr_ok`` low, its allocation lanes get no register, and
``gr_hold`` is high in its answer. A request that meets the top's own reset is
answered with the top's reset values instead, so its share lanes show
``gr_valid`` low (see Reset). The core replays a held group. Each slice
applies the flush, walk and reset holds on its own, from the top's flush
register, its own walk state and its own reset. The offer hold needs all eight
offers, so the top applies it to ``req_group_valid`` in the same cycle: it
sends the slices the registered lane flag cleared when the offer hold applies.
A slice applies granted increments, raises share error events and logs a group
only when ``req_group_valid`` is high and it holds nothing itself.
``rsp_grant_ok`` itself does not wait for ``req_group_valid``, and the top
clears the grants of a held cycle.

Flush and walk
--------------

``fl_group`` names the oldest group to undo. For a flush sampled at edge
``t`` the slices register it at ``t + 1`` and compute ``n = (head -
fl_group) mod 64``. ``n = 0`` means there is nothing to undo, and only the
flush cycle itself is held. The core never keeps more than 63 groups
uncommitted, so a live tag never equals the head.

For ``n`` from 1 to 63 the slices start a walk at ``t + 1``: the head is set
to ``fl_group`` at once, and the log is read at ``head - 1``, ``head - 2`` and
so on down to ``fl_group``, one group a cycle. The first read is issued at
``t + 2``, its data is registered beside the macro at ``t + 3`` and
subtracted at ``t + 4``. The ``n``-th group is restored at edge ``t + n +
3``, inside the limit of ``n + 5``. ``rsp_walk_busy`` is high from ``t + 1``
up to edge ``t + n + 3``, so the first group that can be accepted is the one
sampled at ``t + n + 3``, and it sees the restored counts. The youngest
logged group is written at ``t + 1`` at the latest, before the first read.
The ECO revision takes each of these steps one edge later (see Flush in the
ECO revision).

A flush is held (base revision) or retargets the walk (ECO revision) only
while a walk is running. The ``rsp_walk_busy`` that a
slice shows while it leaves reset does not count, so a flush sampled at
``E + 4`` after a reset is taken as a new flush.

The slices keep the top of the range being undone (``walk_from``, the head
before the flush), and keep it after the walk has ended. The undone range is
``fl_group`` up to ``walk_from - 1``: those tags name groups that no longer
exist until new groups take them again. The range stays open until new
groups have moved the head back up to ``walk_from``. While it is open, a
flush whose target lies from the head up to ``walk_from`` is dropped as
already undone, whether or not a walk is running, because its target can
only be a squashed group. Without this, a younger flush that arrives just
after a walk (head 8, ``walk_from`` 10, ``fl_group`` 9) would give ``n = 63``
and subtract 63 log words that are not its own. A flush to an older tag while
the range is open starts a walk as usual and leaves ``walk_from`` where it
is, so the range grows. While the range is closed, ``walk_from`` equals the
head and moves with it. Because the core keeps at most 63 groups
uncommitted, no live group's tag ever lies in the open range, so a flush to
a live group is never dropped. After a walk of 63 groups the range holds all
64 tags, and every flush is dropped until the first new group.

For the base revision below, with ``d`` and ``m`` as defined there, a flush
is dropped when ``d = 0`` or ``d <= m``, during a walk and after it alike.

Flush during a walk (base revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flush that reaches a slice while ``rsp_walk_busy`` is high is held in one
entry. Its distance is ``d = (walk_from - fl_group) mod 64``, and the range
being undone has ``m = (walk_from - head) mod 64`` groups. When ``d = 0`` or
``d <= m`` its target is already undone, and it is dropped. Otherwise it is
kept in the entry, and of two kept flushes the older one (larger ``d``)
stays. The held flush starts at the edge at which the running walk applies
its last decrement, exactly as a new flush registered at that edge would,
with ``walk_from`` unchanged. ``rsp_walk_busy`` stays high across the join,
so renames stay held until the held flush's groups are restored as well. Let
``R`` be the edge of the running walk's last decrement (``t + n + 3`` for the
flush that started it). The held flush undoes ``k = d - m`` more groups, its
last one is restored at ``R + k + 2``, and the first request that can be
accepted is the one sampled at ``R + k + 2``. A flush arriving in the last
cycle of a walk is merged before that start.

Flush in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO revision changes two things. The slices register the flush
(``held_valid``, ``held_group``) before the tag compare, and a flush that
reaches a running walk retargets it instead of waiting in the entry. The
compare and the head, read and busy logic behind it then start from
registers, not from the ``req_flush_*`` ports, and every step of a walk comes
one edge later than in the base revision.

.. list-table::
   :header-rows: 1

   * - Flush sampled at ``t``, ``n`` groups
     - Base revision
     - ECO revision
   * - slices register the flush
     - ``t + 1``
     - ``t + 1``
   * - tag compare, head set to ``fl_group``
     - ``t + 1``
     - ``t + 2``
   * - first read issued (group ``head - 1``)
     - ``t + 2``
     - ``t + 3``
   * - ``n``-th group restored (last decrement)
     - ``t + n + 3``
     - ``t + n + 4``
   * - ``rsp_walk_busy`` high
     - ``t + 1`` up to ``t + n + 3``
     - ``t + 1`` up to ``t + n + 4``
   * - first request that can be accepted
     - sampled at ``t + n + 3``
     - sampled at ``t + n + 4``
   * - requests held for ``n = 0`` or a dropped flush
     - sampled at ``t``
     - sampled at ``t`` and ``t + 1``

The last decrement at ``t + n + 4`` is one edge inside the limit of
``n + 5``. ``rsp_walk_busy`` rises at ``t + 1`` for every flush, before its
compare has decided whether it undoes anything, so that no group is accepted
while the compare runs. It is high in the edge after every flush is
registered, also when that flush starts no walk. A flush with nothing to undo,
and one that is dropped, therefore also holds the request sampled one edge
after it. A flush sampled in that edge is taken as a new flush.

A flush during a walk is dropped when ``d = 0`` or ``d <= m``, as in the base
revision, and otherwise retargets the running walk: at ``s + 2`` for a flush
sampled at ``s``, the head moves to its target. A retarget taken at edge
``e`` never changes the read issued at ``e``. While the running walk has
reads left, it reads on without a gap through its own groups and then
through the retarget's, so the read at ``e + 1`` is its next group. After
its last read, the next read, the running target minus one, is issued at
``e + 1``, so the reads pause up to that edge. The compare uses the head
and ``walk_from`` of the edge at which it runs, so a flush sampled one edge
after another is compared against the first one's target.

Let ``R`` be the edge of the running walk's last decrement (``t + n + 4``
for the flush that started it). A flush sampled at ``s < R`` that retargets
the walk to ``k`` more groups moves ``R`` to ``max(R, s + 4) + k``.
``rsp_walk_busy`` stays high without a break until ``R``, also when the
retarget is taken at the edge of the last decrement, so requests sampled up
to ``R - 1`` are held and the first accepted one is sampled at ``R``. A flush
sampled at ``s`` that is dropped leaves ``R`` where it is, and the first
accepted request is sampled at ``max(R, s + 2)``.

For a flush that retargets a walk, ``n`` in the limit of ``n + 5`` is its
distance ``d`` from ``walk_from``. When the retarget is taken at ``s + 2``,
the running walk has at most ``m`` reads left to issue, so its last read is
issued by ``s + 2 + m`` and the retarget's ``k`` groups follow one a cycle.
With ``d = m + k`` the last decrement is at most ``s + d + 4``, one edge
inside the limit. Its own ``k`` groups alone can take longer, because the
walk first finishes the groups above them, and no walk that reads one word a
cycle can avoid that.

The undone range after a walk (see Flush and walk) is the same in both
revisions, so a flush into it is dropped in the ECO revision too. The ECO
revision's bench runs take over the base revision's flush-after-walk checks
whose walk met no second flush, timed one edge later, and checks with a join
are timed to the ECO revision's ``R``. Both revisions ship.

Reset
-----

Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop reset synchronizer (``prs_reset_sync``). Scan
flip-flops have no asynchronous reset, so every other register that has a
reset takes it synchronously. The synchronizer's output falls at once when
its reset is asserted, which is asynchronous to the clock, so it passes
through two more plain flip-flops of the same clock (inside
``prs_reset_sync``) before any register uses it. Otherwise a reset asserted
just before an edge would reach registers that it does not clear (the core
side's acknowledge and read data) by different delays, and an acknowledge
could be raised with wrong data. Assertion and release are thus both
synchronous where the reset is used, except on the ``rp_clk`` side of the
register port, whose request, acknowledge and read data are cleared by the
reset and which must stop at once (below).
Each slice registers the top's reset once more, so slices leave reset one
cycle after the top.

If ``core_rst_n`` falls before edge ``A``, the top's registers take their
reset values at ``A + 2`` and the slices' at ``A + 3``. Requests sampled at
``A`` are answered normally. The answer to those sampled at ``A + 1`` is
replaced by the reset values, and requests sampled from ``A + 2`` up to
``E + 3`` (below) are cleared in the top's input registers, so every request
sampled from ``A + 1`` to ``E + 3`` is answered with the reset values. The
interface gives those values (Bagpipe-PRS interface, Rename and grant). The
slices may still act on a request sampled at ``A + 1`` at edge ``A + 2`` (a
head advance, a count update), which their own reset clears at ``A + 3``. In
the ECO revision a flush sampled at ``A + 1`` is registered at ``A + 2`` but
never taken, because the reset at ``A + 3`` clears it before its compare acts.
The register-port handshake takes ``rp_rst_n`` at once on the ``rp_clk``
side and two ``core_clk`` edges later on the core side (below).

Core reset alone (``core_rst_n``):

* clears every count, the log heads, the walk, the held flush (base
  revision) or the registered flush (ECO revision), the offers, the start
  slice, the counters and the error bits;
* holds renames (``gr_hold`` high) until the slices' registered reset has
  ended and their offers are valid;
* drops commits and flushes sampled while the top is in reset;
* leaves the core side of the register-port handshake (its request
  synchronizer, acknowledge and read data) untouched. An acknowledge already
  raised completes with its data, and a new request is not acknowledged
  until the core reset ends.

If ``core_rst_n`` rises before edge ``E``, the top's reset synchronizer
releases at ``E + 1`` and its output stages at ``E + 3``, the top's registers
first leave their reset values at ``E + 4`` and the slices' at ``E + 5``. So
commits and flushes sampled at ``E + 4`` are the first that are taken, and
renames sampled at ``E + 5`` are the first that can be accepted. Those
sampled at ``E + 4`` reach the top's registers but are held by the slices'
reset, which ``rsp_walk_busy`` of slice 0 shows, and are answered as any held
request is.

Register-port reset alone (``rp_rst_n``) abandons the access in progress:
``rp_ack`` falls, and both sides of the level handshake return to idle. A
write that had already reached the core side may have taken effect, once,
on the register that it named, before the reset reaches the core side. The
two sides take the reset in a fixed order:

* the ``rp_clk`` side's synchronizer (``u_rp_reset_sync``) clears all four of
  its stages when ``rp_rst_n`` falls, so that side ignores ``rp_req`` and
  drops ``rp_ack`` at once, and clears its request, acknowledge and read data
  at the next ``rp_clk`` edge. It is released at the fourth ``rp_clk`` edge
  after ``rp_rst_n`` rises. The request's write, address and write data have
  no reset and load only when a request is accepted, so they keep the
  abandoned access's values while the core side can still start it;
* the core side's synchronizer (``u_handshake_reset_sync``) is cleared by
  ``rp_rst_n`` too, and its plain stages pass the reset on two ``core_clk``
  edges after the fall. Its first stage samples the ``rp_clk`` side's reset
  instead of a constant, so the core side is released four ``core_clk`` edges
  after the ``rp_clk`` side. By then the ``rp_clk`` side has cleared its
  request, so the core side never finds an abandoned request again.

A reset pulse of any width, even shorter than an ``rp_clk`` period, takes
both sides through this sequence.

Register port
-------------

The register port (``rp_clk``, 200 MHz, asynchronous to ``core_clk``) is a
four-phase level handshake: you raise ``rp_req`` with ``rp_write``,
``rp_addr`` and ``rp_wdata`` stable; the unit raises ``rp_ack`` with
``rp_rdata`` valid; you drop ``rp_req``; the unit drops ``rp_ack``. The
``rp_clk`` side registers the request and its fields, and passes one request
bit to the ``core_clk`` side through a two-flop synchronizer (``prs_sync``).
The fields are held stable while the bit crosses. The acknowledge returns the
same way, and the read data is taken into an ``rp_clk`` register while the
``core_clk`` side holds it. The registers are listed in the interface
description.

A count read (``COUNT`` window) sends a probe to the slice that owns the ID;
the slice returns its count register one cycle later, and an invalid index
reads 0.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 1.176 ns
     - 10 ns
     - every slice, the top's logic, the core side of the register port
   * - ``rp_clk``
     - ``rp_clk``
     - 5.0 ns, asynchronous to ``core_clk``
     - 10 ns
     - the ``rp_clk`` side of the register port

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns. Chains never
mix domains. The slice has two chains (``scan_in[1:0]``, ``scan_out[1:0]``).
The top has 17 (``scan_in[16:0]``, ``scan_out[16:0]``): chain ``2s + c``
passes through the top's own ``core_clk`` flip-flops and then through chain
``c`` of slice ``s``, with a lockup latch where it enters the slice, and chain
16 holds the ``rp_clk`` flip-flops. The reset synchronizers are left out of
the chains: their first two flip-flops have an asynchronous reset, and the
first of their two plain output stages samples an asynchronous edge.

Clock distribution
~~~~~~~~~~~~~~~~~~

The top's tree drives the ``core_clk`` pin of each slice and its own
registers, and each slice's tree then reaches its registers and the clock pins
of its log macros. The plan allows 450 ps of insertion delay at SS from the
``core_clk`` port to any register of either level, 20 ps of skew inside a
slice, and 60 ps among the top's port registers (sign-off's port skew limit).
Skew between slices enters only the offer hold loop, the one path that runs
from the registers of one slice to those of another without a top register
between them (see Offer hold budget). Every other path between slices passes
through the top's registers. Flat timing over both levels of the 128 build
gave the following in r07 (``make checks``, ``func`` mode).

.. list-table::
   :header-rows: 1

   * - ``core_clk`` registers
     - SS (ps)
     - FF (ps)
   * - all 12,318: minimum, mean, maximum
     - 361, 400, 434
     - 213, 245, 269
   * - skew over all registers
     - 74
     - 56
   * - skew inside one slice, worst
     - 16
     - 20
   * - the top's 566 registers
     - 405 to 434
     - 237 to 261

Most of the 74 ps lies between slices, whose mean arrivals run from 370 ps
to 426 ps at SS.

Memories
--------

Each slice holds ``REGS_PER_SLICE / 32`` ``fakeregfile_64x64`` macros (64
words of 64 bits, one read and one write port, 8.36 x 28 um, every pin on one
edge in M4) behind ``prs_log_ram``: four a slice and 32 in the unit at 128
registers, three and 24 at 96. The word address is the group tag, and macro
``m`` holds the 2-bit increments of registers ``32m`` to ``32m + 31`` (bits
``2j + 1`` and ``2j`` for register ``32m + j``). Write masks are tied high,
and both macro clocks take ``core_clk`` through clock gates (see Gated
log-macro clocks). The kit's behavioural model of this
macro has the wrong ports, so the project keeps its own model
(``macros/fakeregfile_64x64.v``). The macro has only a typical timing view,
which is derated by 10%. Its clock-to-output of up to 227 ps in the kit's view
is why read data is registered beside the macro. For IR analysis the
requirements take each macro at 0.6 mW. Sign-off adds that figure to the power
that the macro's own Liberty view gives on the workload. With the macro
clocks running every cycle, as up to release 1.3, that was 4.70 mW a macro in
r07, so its power and IR figures counted about 5.3 mW a macro (21.2 mW of the
slice's 23.5 mW). With gated clocks the view gives far less (see Gated
log-macro clocks). Those figures rest on that power and on the macro's
typical-only view, so they are estimates, and pessimistic against the
requirements' 0.6 mW.

Gated log-macro clocks
~~~~~~~~~~~~~~~~~~~~~~

Each log macro's clocks are gated inside ``prs_log_ram``. The read clock
(``rclk``) passes through a ``prs_clock_gate`` enabled by ``read_enable`` and
the write clock (``wclk``) through one enabled by ``write_q``, and ``scan_en``
is the test enable of both. The two enables are registers, so a gate opens
on exactly the edge at which its macro reads or writes. The macro still
qualifies every access with its own ``ren_in`` and ``wen_in``, so the gates
change no port, log word or count, only the edges that the macros see.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``rclk`` edges
     - ``wclk`` edges
   * - ``read_enable`` high (one walk read)
     - one, at the edge that ends the cycle
     - none
   * - ``write_q`` high (one logged group)
     - none
     - one, at the edge that ends the cycle
   * - neither high, reset included
     - none
     - none
   * - ``scan_en`` high
     - one
     - one

The clock-tree step places the two gates of each macro beside its clock
pins, in place of the buffer that drove both pins before, and clocks them
from the net three levels above the nearest register leaf (the ``core_clk``
port net at 96 registers, the root buffer's output at 128). Each gate is
sized to ``ICGx4_ASAP7_75t_L``, whose delay into one macro pin matches the
buffer's, where the RTL's ``ICGx1_ASAP7_75t_R`` takes about 210 ps at SS.
The gates are not balanced with the register leaves. The macro pins keep
their lead of about 75 to 90 ps at SS and 40 to 60 ps at FF over the mean
register arrival, which the macro's 50 ps of input hold needs at FF, because
its typical-only view applies there too.

The count banks (``commit_count``, ``inc_q`` and ``level``) are not gated.
The first two hold a value for one cycle and must reload zeros in the next,
``level`` also changes in cycles that commit without a group, and all three
are reset through their data inputs. A gate on any of them would keep stale
values or skip the reset.

Each macro clock pin draws 1.345 pJ on each rising and falling edge, so a
clocked cycle costs 2.69 pJ a pin, and a pin clocked every cycle draws
2.29 mW at 850 MHz. At full rename rate with no flush every cycle logs a
group, so only the read clocks stop, which saves 6.86 mW of a 96-register
slice and 9.15 mW of a 128-register slice at 850 MHz, and 7.26 mW at
900 MHz. The write clocks stop in every cycle that logs no group. The power
workload logs a group in 16.3% of its cycles at 96 registers and 17.1% at
128, because its drain commits without renaming, so its figure falls by
another 5.74 mW and 7.58 mW (6.11 mW at 900 MHz). A walk costs 2.69 pJ a
macro for each group that it reads, 8.07 pJ a slice at 96 registers and
10.76 pJ at 128, so you can scale the read clocks' power to your core's
flush rate. The 0.6 mW a macro that sign-off adds for IR analysis does not
change. These figures rest on the macro's typical-only view and are
estimates.

Physical plan
-------------

Slices route on M2 to M6 and carry their supply pins on M6. The top routes
signals on M2 to M7 (M7 also over the slices) and its supply on M7 to M9,
with M8 and M9 as the mesh. The static IR-drop limit of 3% is shared out as
1% inside a slice and 2% in the top.

The slice's M5 straps reach the log macros' M4 supply bars through two-cut
vias whose M4 landing is a 0.024 um band on the M4 track inside each
0.096 um bar. A landing as tall as the bar would be an even multiple of the
M4 width, which the rules forbid on any M4 shape that stands alone, as the
landings do in the top's GDS, where the macro has no layout.

The top outline is an L: the bounding box less its north-east quarter, which
the rename map table fills. Slices stand in two rows either side of a spine
that runs the full width at half height. The hub, at the inner corner of the
L, holds the top's registers and logic. Rename, grant and allocation pins
sit on the notch edges beside the hub; commit, flush and the core clock on
the south edge under it; the register port on the west edge, with its logic
at the west end of the spine. Top-row slices are mirrored about the x axis
(MX) so that every slice's pin edge faces the spine. The bottom row stands two
rows (0.54 um) above the south edge and the top row abuts the spine, so
facing pin edges are one spine width apart. The die is twice as tall as the
notch corner is high, which makes the notch exactly a quarter of the bounding
box and leaves a strip as tall as the spine and the margin together
(12.42 um) between the top row and the north edge. That strip holds no rows.

Inside a slice, request and response pins are on the spine edge, the decoder
and grant logic beside them, and the count array in the middle. The 198 signal
pins stand on M5, at least two M5 tracks (0.096 um) apart. The slice's M5
supply straps run in pairs (two 0.12 um straps 0.072 um apart) every 5.4 um
from 0.3 um into the core, and no pin is placed on a pair or within 0.1 um of
it, because a pin under a strap's end could leave only on M4 between the strap
and the edge. The log macros (four at 128 registers a slice) stand in one
column along a long side, unrotated, with their pin edges facing the counts
across a channel of at least 10 um. The walk logic was planned between the
macros and the counts, with room for the ECO. Placement puts its registers
north of the macro column instead, beside the log's read pipeline. The ECO of
release 1.0 placed its new cells next to them (r08), because a band beside the
macros cost 713 ps of setup there, and the base now holds spare cells there
for the ECO to take (see Spare cells).

Derived sizes
~~~~~~~~~~~~~

The slice's height follows from its cell area. The floorplan script takes the
standard-cell area after the scan swap, adds 12% for port buffers, repair, the
clock tree and hold buffers (the growth measured from the scan netlist to
routing in r06), adds the log macros at 234 um2 each, and divides by 0.46 and
by the 50 um width of the pin edge. It then adds rows, where needed, until the
pin edge lies midway between two of the slice's own M4 tracks, so that the
top's M4 wires reach the slice pins without spacing faults. The slice's M4
tracks run at 12 + 48k nm from its origin, so the edge must lie 36 nm above a
multiple of 48 nm, as it does with 590 rows (159,300 nm) at 128 registers. The
top's M4 tracks also run at 12 + 48k nm. With the bottom row at y = 0.54 um
and the top row, mirrored, on the spine's upper edge, every slice track lies
12 nm off a top track, and every pin edge lies at the same phase of the top's
grid at both sizes: 36 nm above a top M4 track in the bottom row and 12 nm
above one in the top row (at 128 registers the edges are at 159,840 and
171,720 nm). In both rows the top's nearest M4 track in the spine therefore
runs 12 nm outside the pin edge. The top's outline follows from the slice: two
rows of slices either side of the spine, six slots in the bottom row (five
slices and the hub) and three in the top row, with 12 um channels. The table
gives the 128-register build, from the floorplan and sign-off of r07. The
derivative's figures are given in Derivative of 96 registers a slice.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Slice core
     - (2,433 um2 of cells x 1.12 + 4 x 234 um2 of macros) / 0.46, 50.0 um wide
     - 50.0 x 159.3 um core in a 51.1 x 159.3 um die (8,138 um2);
       45.5% placed, 46.1% routed; with the spares of r13, 46.95% routed
       (46.32% without them)
   * - Log macro column
     - 4 x 28.08 um, on the east edge, pins facing west
     - 112.3 x 8.4 um, with a 10 um pin channel
   * - Top bounding box
     - six slots of slices, channels and the hub, by two slice heights and the spine
     - 402.4 x 343.4 um (138,211 um2); the L is three quarters of it
       (103,658 um2), the notch its north-east quarter
   * - Spine width
     - one channel, at most 12 um
     - 11.9 um, 433 tracks on M4 and M6
   * - Spine use at the west cut
     - nets of the four slices west of the hub (S0, S1, S5, S6): 144
       broadcast (56 share and 56 commit indices, 16 ranks, 7 flush,
       ``req_group_valid``, 7 probe index, reset), 72 steered (8 share and 8 commit
       valids, offer taken and probe valid a slice), 32 offer (8 a slice), 15
       merged (8 grants of the west slices, 4 error and 3 probe bits of the
       east slices on their way to the register map), 7 of slice 0's walk
       state (busy, head), the hold and the lane flag that ``GROUPS`` counts,
       scan enable and the clock: 274, against 70% of 433 (303)
     - 279 to 292 nets from one placement to the next (r04), at most 67.4%
   * - Spine use at the east cut
     - nets of the three slices east of the hub (S2, S3, S4): the same 144
       broadcast, 54 steered and 24 offer nets, 15 to 45 grant, error and
       probe bits (below), 12 nets of their six scan chains, which begin and
       end under the hub, scan enable and the clock: 251 to 281
     - no figure recorded at 128 registers
   * - Channel between slices
     - at most 12 um
     - 12.0 um

The east cut carries more nets than the west, although it serves three
slices against four. The east slices' grant merge is not kept as a net, so
synthesis may regroup it, and the kept error and probe merges take in slice 7,
which stands between the cuts, so placement may put them on the hub's side of
the cut. Each grant, error and probe bit of the three slices then crosses on
its own, 45 nets against 15 when merged beyond the cut. Their scan chains also
begin and end under the hub, while those of the west slices end in the west
column. Placement and repair add buffers that can split a net where it
crosses, so the floorplan check counts a few nets more than the derivation.

The plan estimated about 20,000 cells a slice at 96 registers, 10,000 in the
top and 170,000 placed cells in all, with 24 log macros. The built size is
larger in the slices and smaller in the top:

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Synthesis
     - Placed
     - Run
   * - Slice, 96 registers
     - 20,000
     - 15,695
     - 16,785
     - r01
   * - Slice, 128 registers
     - 20,000
     - 20,358 (20,660 in r07)
     - 22,351 (23,654 in r07)
     - r01, r07
   * - Top
     - 10,000
     - 3,324, of them 609 registers
     - 5,318
     - r07
   * - Unit
     - about 170,000, 24 macros
     - 
     - 194,550 (8 x 23,654 + 5,318), 32 macros
     - r07

At 96 registers a slice the design came a fifth short of the plan's
estimate, so the size setting was raised to the 128 registers that come
nearest 20,000 cells at synthesis. That gives 1,024 registers and 32 log
macros, and placement, repair and the clock tree then add about 15% to the
slices. The top is smaller than its estimate because it holds only the
request and response registers, the steering and allocation picks, the
control registers and the register port, and because the slices' rows on
either side of the spine keep every broadcast wire within about 200 um of
the hub, so 1,956 buffers and 889 inverters serve the broadcast, the clock
tree and repair, against the repeater chains that the estimate allowed.
Nothing is padded and no function is cut to reach either figure. The
derivative builds the plan's 96 registers a slice all the same, with its own
limits on the outline (see Derivative of 96 registers a slice).

Grant path budget
~~~~~~~~~~~~~~~~~

The path from a top input register through a slice to the top's grant
register is one cycle and crosses the slice boundary both ways. The period of
1,176 ps less 35 ps of setup uncertainty and a 5% late derate leaves about
1,087 ps, split as follows.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
   * - top register to slice pin (clock-to-output, spine wire and repeaters)
     - 300 ps
   * - slice pin to ``rsp_grant_ok`` (decode, headroom select, OR tree)
     - 480 ps
   * - slice pin to top grant register (spine wire, OR across slices, setup)
     - 300 ps

The slice's constraints turn this into its port budgets: every ``req_*`` input
except ``req_group_valid`` (see Offer hold budget) arrives 300 ps after the
mean clock arrival, and ``rsp_grant_ok`` must leave 360 ps before the next
edge (1,176 - 35 - 300 - 480). Flat timing across both levels is the final
judge.

Offer hold budget
~~~~~~~~~~~~~~~~~

The offer hold joins all eight slices in one cycle: each slice's offer
register leaves its ``rsp_offer_valid`` pin, the top gates the registered
allocation lanes with the NOR of the eight, and the result returns to every
slice as ``req_group_valid``, where it enables the head, the log write and the
granted increments, and decides whether the offer register keeps its offer. The slice's constraints give ``rsp_offer_valid`` an
output budget of 940 ps (it must leave about 200 ps after the clock) and
``req_group_valid`` an input budget of 750 ps, which leaves the top about
550 ps for the two spine crossings and the gate, and the slice 390 ps behind
the pin. The grant path does not pass through this loop, because
``rsp_grant_ok`` does not wait for ``req_group_valid``.

The loop has no top register in it. It starts at one slice's offer register
and ends at the head, log, increment and offer valid registers of every
slice, its own included. Each slice's budgets count from that slice's mean clock arrival, so
the 200 + 550 + 390 ps fill the whole 1,141 ps only when the launching and
the capturing slice are clocked alike. When the launching slice's clock
arrives later, the difference comes out of the top's share, which must
therefore close in 550 ps less the spread of the slices' mean arrivals. That
spread was 56 ps at SS in the 128 build (r07, see Clock distribution), which
leaves the top about 490 ps. The top's own timing sees the spread, because
the slices' timing views carry each slice's clock tree in their arcs, and flat
timing reports the loop by name beside the grant path. At 96 registers a
slice the slices' mean arrivals spread from 299.8 to 383.1 ps at SS, 83 ps,
and the loop keeps +139.6 ps of setup at SS over both levels (r18).

Spare cells
~~~~~~~~~~~

Both levels hold spare gates and flops, so that a change that comes after
the base masks can be made in the metal layers alone. A spare gate has every
input tied low by a tie cell of its group (``TIELOx1``, at most 24 pins a tie
net) and its output open. A spare flop (``SDFHx1``, LVT like most registers)
has ``D`` tied low, ``CLK`` on the core clock and ``SE`` on ``scan_en``. It
is placed before the clock tree is built and the chains are stitched, so it
hangs on a clock leaf and sits in a chain like any other register, and a
change that takes it over rewires only ``D`` and ``QN``. The gates are SLVT,
because a change joins existing paths with wires longer than placement
would give them, and the flops are the base's own kind. The spares are
placed after global placement, next to the logic found by query, and the
detailed placer legalizes them with the rest. Repair may not size or remove
a spare gate or its tie net.

The kinds follow the walk ECO. Its patch of release 1.0, mapped onto a short
list of kinds, needs 109 gates, and its repair in release 1.0 added 18
buffers. The reworked patch, which compares the registered flush, maps onto
111 gates and takes seven more spare buffers for hold (r14). Twice that stands around the walk
registers, for the walk ECO and one more change of like size. The two-input
gates and the AO/OA kinds cover the tag compares and the head and address
muxes, ``MAJx2`` the carry of the wrap-around compares, and ``BUFx2`` the
repair and hold buffers. The table counts the spares of a slice of 128
registers, with its four log macros.

.. list-table::
   :header-rows: 1

   * - Kind
     - Walk ECO (mapped)
     - Around the walk registers
     - At the log macros' pins
     - Thin spread
     - Slice total
   * - ``AND2x2``
     - 19
     - 40
     -
     -
     - 40
   * - ``AO21x1``
     - 26
     - 56
     - 4
     - 12
     - 72
   * - ``AO22x1``
     - 14
     - 32
     - 4
     - 12
     - 48
   * - ``INVx1``
     - 10
     - 24
     - 4
     - 12
     - 40
   * - ``MAJx2``
     - 8
     - 16
     -
     -
     - 16
   * - ``NAND2x1``
     - 3
     - 10
     - 4
     - 12
     - 26
   * - ``NOR2x1``
     - 4
     - 10
     - 4
     - 12
     - 26
   * - ``OA21x2``
     - 8
     - 16
     - 4
     - 12
     - 32
   * - ``OA22x2``
     - 4
     - 8
     -
     -
     - 8
   * - ``OR2x2``
     - 12
     - 24
     -
     -
     - 24
   * - ``XNOR2x1``
     - 1
     - 2
     -
     -
     - 2
   * - ``BUFx2``
     - 18 (repair)
     - 40
     - 8
     - 12
     - 60
   * - ``BUFx4``
     -
     -
     - 4
     -
     - 4
   * - ``SDFHx1`` flop
     -
     - 16
     - 4
     - 12
     - 32
   * - ``TIELOx1``
     -
     - 33
     - 4
     - 12
     - 49

Around the walk registers, which placement puts north of the macro column
beside the flush pins, eight groups of 34 gates and two flops stand in two
rows of three and one of two, 6 um apart, with a small group of XNOR, NAND
and NOR gates below them. A group of nine gates and a flop stands 3 um west
of each log macro's pin edge, beside the read address and write data that
reach the macro, and twelve groups of seven gates and a flop are spread over
the rest of the slice west of the macros.

The top's spares stand beside the steering logic (two groups), the offer
logic and the register map (one group each), with 17 gates and two flops a
group, and along the spine, one group of eight gates and a flop at the
middle of each slice's pin edge, 3 um into the spine from that edge. The ECO
top of release 1.0 needed one buffer upsized on a flush path along the
spine, so the spine groups hold buffers of two strengths: a change in metal
swaps a driver by rewiring its net to the stronger spare.

The spares are counted apart from the function's cells in every size figure.
From the layouts of r13, at 128 registers a slice:

.. list-table::
   :header-rows: 1

   * - Level
     - Spare cells (gates, flops, ties)
     - Share of all cells
     - Spare area
     - Share of cell area
     - Share of the core
   * - Slice
     - 479 (398, 32, 49)
     - 2.0% (of 24,134)
     - 50.0 um2
     - 1.8% (of 2,760 um2)
     - 0.63 of the 46.95 points of utilization
   * - Top
     - 164 (132, 16, 16)
     - 2.8% (of 5,774)
     - 18.2 um2
     - 2.4% (of 749 um2)
     - 0.01%

Derivative of 96 registers a slice
----------------------------------

The derivative holds the 96 registers a slice that the plan set out, 768
registers in all, with three log macros a slice. It is built from the same
RTL, constraints and layout scripts as the released build, and only its
sizing header differs. Ports, pipeline, port budgets, clocks, modes and both
revisions of the walk are those of the released build. Its locked limits
differ only in the outline ceilings, 6,500 um2 for the slice and 112,400 um2
for the top's bounding box, which leave about 5% over the outline that 46%
utilization gives.

The first layout run of the derivative, r17, took the base revision of both
levels through routing with no router marker. The layout flow's own timing of
the routed layouts gave +25.6 ps of setup at SS and +8.9 ps of hold at FF in
the slice, and +37.3 ps and +14.3 ps in the top. Sign-off of the base
revision (r18) gave +26.7 ps of setup at SS and +8.3 ps of hold at FF in the
slice, and +38.3 ps and +13.1 ps in the top. On the workload at the typical
corner a slice drew 17.63 mW with ungated macro clocks, 15.91 mW of it in
its three macros, and the whole unit 142.69 mW. The static IR drop is 0.83% in the slice against its
1% and 1.28% in the top against its 2%; both rest on the macro's
typical-only view and sign-off's accounting of its power, so they are
estimates. The top's supply entry at 96 registers, bumps on its M9 straps,
is given in the integration notes (Bagpipe-PRS integration notes, Derivative
of 96 registers a slice).

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - 128 registers a slice (released)
     - 96 registers a slice (derivative)
   * - Registers in the unit
     - 1,024
     - 768
   * - Valid IDs
     - 0 to 1023
     - 0 to 767 (indices 0 to 95 of every slice)
   * - Log macros, a slice and in the unit
     - 4 and 32
     - 3 and 24
   * - Log word (write and read data of a slice's log)
     - 256 bits
     - 192 bits
   * - Slice cells, planned
     - 20,000
     - 20,000
   * - Slice cells at synthesis
     - 20,358, of them 1,469 registers (r01); 20,660 in r07
     - 15,511, of them 1,117 registers (r17)
   * - Slice cells routed, function and spares
     - 23,655 and 479 (r13)
     - 17,187 and 468 (r17)
   * - Top cells, planned
     - 10,000
     - 10,000
   * - Top cells at synthesis
     - 3,324 (r07)
     - 3,340, of them 609 registers (r17)
   * - Top cells routed, function and spares
     - 5,610 and 164 (r13)
     - 5,709 and 164 (r17)
   * - Cells in the unit, function
     - 194,550 placed (r07)
     - 143,205 routed (8 x 17,187 + 5,709, r17)
   * - SLVT share of cells, slice and top
     - 19.0% and 2.6% (r16)
     - 16.0% and 2.6% (r17, layout flow's count)

The derivative comes about a sixth short of the plan's 170,000 cells. A
routed slice holds 17,187 cells against the estimate of 20,000, and the top
5,709 against 10,000. The top is smaller than its estimate for the reasons
given in Derived sizes, which do not depend on the size.

Derived sizes at 96 registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice is sized by the same script as at 128 registers. The cell area gives
445 rows, whose north edge (120,150 nm) lay 42 nm above the last of the
slice's own M4 tracks and 6 nm below the next one, and in the top's bottom row
6 nm above a top M4 track. In the first top route of r17 the router left 16
spacing faults at the slice pins, all where a top M4 wire ran 12 nm from the
slice's own wires. The floorplan therefore adds one row, which puts the edge
(120,420 nm) midway between two of the slice's M4 tracks as at 128 registers
and lowers utilization by 0.1 point. In the top the pin edges then lie at
120,960 nm in the bottom row and 132,840 nm in the top row, at the same phases
of the top's M4 grid as at 128 registers (see Derived sizes). The top's
outline follows from the slice as at 128 registers. Its width does not depend
on the slice height, and its height is twice the sum of the 0.54 um margin,
the slice height and the 11.88 um spine.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value (r17)
   * - Slice core
     - (1,836.2 um2 of cells after the scan swap x 1.12 + 3 x 234.1 um2 of
       macros) / 0.46 = 5,997 um2, 50.004 um wide: 445 rows of 0.27 um,
       and one row more for the pin edge
     - 446 rows, 50.004 x 120.420 um core in a 51.084 x 120.420 um die
       (6,151.5 um2 against 6,500); 45.70% placed, 45.89% routed with the
       spares (45.08% without them)
   * - Log macro column
     - 3 x 28.08 um on the east edge at x 42.174 um, R0, pins facing west
     - 84.2 x 8.4 um, with a 10 um pin channel
   * - Top bounding box
     - width as at 128 registers; height 2 x (0.54 + 120.42 + 11.88) um
     - 402.432 x 265.680 um (106,918 um2 against 112,400); the L is three
       quarters of it (80,189 um2)
   * - Notch
     - the north-east quarter, from the corner at (201.216, 132.840) um
     - 201.216 x 132.840 um (26,730 um2)
   * - Spine
     - one channel, 12 um rounded down to whole rows
     - 11.880 um, from y = 120.960 to 132.840 um
   * - Spine use at the cuts beside the hub
     - the same nets as at 128 registers (see Derived sizes), against 70% of
       the M4 and M6 tracks
     - west cut 274 of 434 tracks (63.1%), east cut 284 (65.4%), at global
       placement
   * - Channels and hub
     - channels of at most 12 um, the hub one slot wide between S1 and S2
     - 11.988 um between slices, west of the hub and in the east column,
       12.000 um east of the hub and in the west column, and a hub 63.072 um
       wide, from x = 138.144 to 201.216 um

The utilization and macro figures come from the floorplan check at
placement (``make SIZE=96 check-floorplan-slice``), and the spine use from
the top's floorplan check at global placement (``make SIZE=96
check-floorplan-top CHECK_STAGE=gpl``). Both checks pass every item. The
434 tracks include the spine's two outer M4 tracks, which run 12 nm outside
the pin edges. Without them the cuts are at 63.4% and 65.7%.

Spare cells at 96 registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare plan of the released build carries over with one change. The
groups around the walk registers and the twelve groups of the thin spread
are the same in number and kind, and the thin spread is placed at the same
fractions of the core height, so it covers the shorter slice. One group of
nine gates and a flop stands at each log macro, so the derivative has three
of them. The top's spares do not depend on the size. The counts below are
those of the placement reports of r17, and the top's are the same as at 128
registers.

.. list-table::
   :header-rows: 1

   * - Kind
     - Around the walk registers
     - At the log macros' pins
     - Thin spread
     - Slice total at 96 (at 128)
     - Top
   * - ``AND2x2``
     - 40
     -
     -
     - 40 (40)
     -
   * - ``AO21x1``
     - 56
     - 3
     - 12
     - 71 (72)
     - 16
   * - ``AO22x1``
     - 32
     - 3
     - 12
     - 47 (48)
     - 8
   * - ``INVx1``
     - 24
     - 3
     - 12
     - 39 (40)
     - 16
   * - ``MAJx2``
     - 16
     -
     -
     - 16 (16)
     -
   * - ``NAND2x1``
     - 10
     - 3
     - 12
     - 25 (26)
     - 16
   * - ``NOR2x1``
     - 10
     - 3
     - 12
     - 25 (26)
     - 16
   * - ``OA21x2``
     - 16
     - 3
     - 12
     - 31 (32)
     - 8
   * - ``OA22x2``
     - 8
     -
     -
     - 8 (8)
     -
   * - ``OR2x2``
     - 24
     -
     -
     - 24 (24)
     -
   * - ``XNOR2x1``
     - 2
     -
     -
     - 2 (2)
     - 4
   * - ``BUFx2``
     - 40
     - 6
     - 12
     - 58 (60)
     - 24
   * - ``BUFx4``
     -
     - 3
     -
     - 3 (4)
     - 24
   * - ``SDFHx1`` flop
     - 16
     - 3
     - 12
     - 31 (32)
     - 16
   * - ``TIELOx1``
     - 33
     - 3
     - 12
     - 48 (49)
     - 16
   * - All
     - 327
     - 33
     - 108
     - 468 (479)
     - 164

The slice's 468 spares (389 gates, 31 flops, 48 ties) take 48.8 um2, 2.4%
of its cell area, 2.7% of its 17,655 cells and 0.81 of its 45.89 points of
routed utilization.

Invalid IDs in the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The IDs 768 to 1023 reach the slices as indices 96 to 127, which match no
register. At the top's ports a share lane with such an ID is refused
(``gr_ok`` low) and sets ``ERROR[1]``, and its request is still a group. A
commit lane with one is dropped and sets ``ERROR[3]``, also while renames
are held. No count changes, no allocation returns an invalid ID, and a
``COUNT`` read of one returns 0 (addresses ``0x1C00`` to ``0x1FFC``). The
edges, and the cases where an invalid ID meets other requests, are given in
the interface description (Bagpipe-PRS interface, Invalid IDs).

900 MHz grade
-------------

The grade is the 96-register derivative built for a core clock of 1.111 ns
(900 MHz) at SS, 0.63 V and 100 C. RTL, testbench, ports, pipeline, outline
and both revisions of the walk are those of the derivative, and the top
keeps the derivative's pin order, so that the grade can take its place in
the core. Its levels are ``prs_slice_96_900`` and ``prs_top_96_900``, whose
locked limits differ from the derivative's only in the ``core_clk`` period.
Every other target keeps its value, the top's port budgets in picoseconds
included. ``make SIZE=96 GRADE=900`` builds it, with the constraint files
``constraints/prs_slice_900_*.sdc`` and ``constraints/prs_top_900_*.sdc``.

The shorter cycle takes 65 ps from every setup slack at SS between
``core_clk`` registers and at every port whose budget is given in
picoseconds, and from the one-period bounds of the register port and the
resets. Hold does not depend on the period. Timed at 1.111 ns, the
derivative's layouts of r17 miss by 37.9 ps in the slice, 26.7 ps at the top
and 27.6 ps over both levels (r22). The budgets below follow from those
paths and from the grade's own layouts (r23).

Cycle and slice budgets
~~~~~~~~~~~~~~~~~~~~~~~

Less the 35 ps of setup uncertainty, 1,076 ps of the 1,111 ps remain. The
slice's budgets count from the slice's mean clock arrival, in the derated
time that sign-off and flat timing both use.

.. list-table::
   :header-rows: 1

   * - Ports
     - 850 MHz
     - 900 MHz
     - Derivation
   * - ``req_*`` inputs (share, offer taken, flush, probe)
     - 300 ps
     - 300 ps
     - unchanged, the first segment of the grant path
   * - ``req_commit_valid``, ``req_commit_index`` inputs
     - 300 ps
     - 370 ps
     - in r17 the top delivers them to slice 0 about 380 ps after that
       slice's mean arrival, once the slices' clocks are balanced
   * - ``req_group_valid`` input
     - 750 ps
     - 690 ps
     - the offer hold loop, below
   * - ``core_rst_n`` input
     - 600 ps
     - 600 ps
     - unchanged
   * - ``rsp_grant_ok`` outputs
     - 360 ps
     - 330 ps
     - the grant path, below
   * - ``rsp_offer_valid`` output
     - 940 ps
     - 900 ps
     - the offer hold loop, below
   * - other ``rsp_*`` outputs
     - 600 ps
     - 600 ps
     - unchanged

In the slice's sign-off configuration the entries for the commit lanes,
``req_group_valid`` and ``rsp_offer_valid`` stand ahead of the general
``req_*`` and ``rsp_*`` entries, because the first entry that names a port
sets its budget.

Grant path at 1.111 ns
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
     - Measured in r17 at 1.111 ns
   * - top register to slice pin
     - 300 ps
     - 306.5 ps (share rank to slice 5)
   * - slice pin to ``rsp_grant_ok``
     - 446 ps (1,076 - 300 - 330)
     - 419.2 ps in the slice alone, 440.0 ps in flat timing
   * - slice pin to the top's grant register, setup included
     - 330 ps
     - 274.3 ps
   * - whole path
     - 1,076 ps
     - +55.3 ps of slack

The split of 300, 480 and 300 ps (see Grant path budget) adds up to 1,080 ps
and does not fit the grade's cycle. The top's first segment runs 6.5 ps over
its budget already at 850 MHz, inside the path's total.

Offer hold loop at 1.111 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``rsp_offer_valid`` at 900 ps and ``req_group_valid`` at 690 ps, the
launching slice has 176 ps from its clock to the pin, the capturing slice
386 ps behind its pin, and the top 514 ps for the two spine crossings and the
gate, less the spread of the slices' mean arrivals. In r17 at 1.111 ns the
launching slice took 159.7 ps, the capturing slice 364.3 ps and the top
503 ps pin to pin, and the loop kept +74.6 ps over both levels for its worst
pair of slices. The derivative's 940 and 750 ps left the top 614 ps and both
slices short.

Clock distribution at 1.111 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In r17 the top's registers are clocked at a mean of 383 ps at SS and the
slices' at 300 to 383 ps. Every path from a top register into an early slice
loses the difference, which made the request broadcast the top's worst
class at 1.111 ns, and the mean arrival over every register lies 48 ps
before the top's own. From that reference the commit and flush inputs keep
-1.3 ps of hold at SS and -4.8 ps at FF, while the top's sign-off, which
counts from its own registers, gives +46.0 and +13.1 ps.

The grade's top therefore balances the slices' clock pins once the tree is
built. It reads each pin's arrival at SS and adds a clock buffer
(``BUFx4_ASAP7_75t_L``) beside every early pin, one at a time, while the next
buffer brings the pin closer to the latest of the eight. In r23 this brings
the pins from 53 ps apart to within 20 ps. Flat timing's port tables count
the budgets from both references, every register's mean arrival and the
top's own registers, and the grade's checks fail on negative port hold in
either (``FLAT_PORT_HOLD=judge``). The grade's layout therefore times the
minimum delays of the rename, commit and flush inputs from ``u_slice_0``'s
clock pin plus 130 ps, which lies just before the mean arrival over every
register at SS, so that hold repair covers both references.

Top ports at 1.111 ns
~~~~~~~~~~~~~~~~~~~~~

The top's port budgets keep their values, so the time they leave inside the
top shrinks by 65 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Time inside the top
     - Worst path in r17 at 1.111 ns
   * - rename
     - 470 ps in
     - 606 ps
     - -19.4 ps (``rn_share_preg`` to ``u_steer.req_share_rank``)
   * - commit and flush
     - 640 ps in
     - 436 ps
     - +66.0 ps (commit), +183.9 ps (flush)
   * - grants and allocations
     - 470 ps out
     - 606 ps
     - +261.7 ps (grants), +377.2 ps (allocations)

The rename path runs about 540 ps of decode and rank adder, and the 5%
derates on the reference and the capturing register's clock paths take
another 49 ps. Synthesis and repair against 1,111 ps close it in the grade's
layouts.

Power and IR drop at 900 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock (1,176 / 1,111 = 1.059) and leakage
does not. From the derivative's 17.63 mW a slice and 142.69 mW in all, the
grade draws about 18.5 mW a slice and 150 mW in all, and the static drop
rises to about 0.88% in the slice and 1.35% in the top, inside their 1% and
2%. The slice would reach 1% at about 21.2 mW. These figures, for ungated
macro clocks, rest on the log macro's typical-only view, so they are
estimates; the grade's sign-off measures them on the workload at 1.111 ns.

Spare cells of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

At 1.111 ns the walk patch maps onto 122 gates, 31 of them ``AO22x1``, and
114 of them want to sit in a 4 x 6 um area among the head and held-group
registers. With the derivative's spare plan, four ``AO22x1`` a walk group,
the last of them went to groups 13 to 16 um away. The grade's slice
(``SPARE_PLAN=walk_cone``) therefore holds the patch's kinds in four groups
beside those registers and keeps four of the older walk groups for another
change.

.. list-table::
   :header-rows: 1

   * - Group
     - Place
     - Contents
   * - ``cone_0`` to ``cone_3``
     - 3 um either side of the walk registers' middle, 3 and 9 um below the
       highest of them
     - each ``AND2x2`` 6, ``AO21x1`` 7, ``AO22x1`` 9, ``INVx1`` 5, ``MAJx2``
       1, ``NAND2x1`` 1, ``NOR2x1`` 1, ``OA21x2`` 3, ``OA22x2`` 2, ``OR2x2``
       3, ``XNOR2x1`` 1, ``BUFx2`` 4 and 2 flops
   * - ``walk_0``, ``walk_3``, ``walk_6``, ``walk_7``
     - as in the derivative
     - as in the derivative
   * - ``entry``
     - midway between the ``req_group_valid`` input buffer and the walk
       registers
     - ``AND2x2`` 3, ``NAND2x1`` 2, ``NOR2x1`` 2, ``OR2x2`` 2, ``INVx1`` 2,
       ``AO21x1`` 2, ``OA21x2`` 2, ``BUFx2`` 4
   * - thin spread
     - 14 groups in seven rows, the seventh along the pin edge
     - the derivative's mix with a second ``BUFx2``, an ``AND2x2`` and an
       ``OR2x2``
   * - log groups
     - as in the derivative
     - as in the derivative

The slice holds 600 spares (60.3 um2) against 468 in the derivative.
