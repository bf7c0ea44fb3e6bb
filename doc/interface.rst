Bagpipe-PRS interface
=====================

This is what you see at the ports and registers of ``prs_top``, and at the
ports of ``prs_slice`` for integration. Edge ``k`` is the ``k``-th rising edge
of ``core_clk`` after a request is presented, so a request is sampled at edge
0. The count rules, the pipeline and the walk are described in the Bagpipe-PRS
specification; this page gives every rule that a testbench needs.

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
request was held. A held request is not a group: every valid share lane is
refused, no allocation lane receives a register, and no tag is used. You must
present a held group again. A request with a valid allocation lane is also
held when no register at all can be offered in its cycle, so you can repeat
allocation lanes while every register is in use without using tags.

Every group that is not held uses a tag, even when none of its lanes
succeeds, and you must count it toward the limit of 63 uncommitted groups
until it and every older group have committed.

Commit lanes take effect at edge 2 after sampling. A flush sampled at edge
``t`` that meets no walk holds the request sampled at ``t``, and, when it has
groups to undo, every request until edge ``t + n + 2``. ``gr_hold`` shows
which. In the ECO revision every flush also holds the request sampled at
``t + 1``, and a flush with groups to undo holds every request until edge
``t + n + 3``. A flush sampled at ``s`` during a walk whose last decrement is
at edge ``R`` (``t + n + 4`` for the flush that started it) either is
dropped, and then requests sampled up to ``max(R, s + 2) - 1`` are held, or
retargets the walk to ``k`` more groups and moves ``R`` to
``max(R, s + 4) + k``, and then requests sampled up to ``R - 1`` are held.
The first accepted request is sampled at the end of that window.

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
   * - Commit of a free register, or of an invalid ID
     - Dropped, and the matching error bit is set.
   * - Share of an invalid ID
     - Refused, and its error bit is set.
   * - More allocation lanes than valid offers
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
   * - Allocation lanes valid and no register free in any slice
     - The request is held (``gr_hold`` high) and uses no tag.
   * - Flush sampled while a walk runs (base revision)
     - Dropped if its target is already being undone, otherwise held in one
       entry (the older of two kept) and started when the walk applies its
       last decrement. Renames stay held until both are restored.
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
``rp_ack`` is high. You then drop ``rp_req``, and the unit drops ``rp_ack``.
You may raise ``rp_req`` again once ``rp_ack`` is low. An access takes about
ten ``rp_clk`` cycles; the order of a register-port access against rename,
commit and flush traffic in the same few cycles is free.

In reset:

* ``rp_ack`` falls within two ``rp_clk`` edges after ``rp_rst_n`` falls
  and stays 0, with ``rp_req`` ignored, until the fourth ``rp_clk`` edge
  after ``rp_rst_n`` rises. An access in progress is abandoned, and a
  request raised in the first ``rp_clk`` cycle after the reset ends is
  served once the unit has left reset;
* during a core reset, a request is not acknowledged until the core reset
  ends; an acknowledge already raised completes with its data;
* each reset takes effect inside the unit two edges of the domain's clock
  after it is asserted, and requests sampled at the first edge after
  ``core_rst_n`` falls are still answered (see the specification, Reset);
* at power-up, hold each reset low for at least four edges of its clock,
  because the reset synchronizers' output stages start unknown;
* a count read whose probe reaches a slice in reset reads 0.

Registers
---------

Unlisted addresses read 0 and ignore writes.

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

A share error reaches ``ERROR`` at the third edge after the lane is sampled,
and a commit error at the fourth. A held cycle raises no error. When a write
to ``ERROR`` clears a bit in the same cycle as a new event sets it, the bit
stays set. ``STATUS[8]`` is slice 0's ``rsp_walk_busy``, so in the ECO
revision it is also set in the edge after a flush is registered.
``STATUS[9]`` is the hold that the top applies in the current cycle.
``GROUPS`` and ``FLUSHES`` count at the edge after sampling, and ``FLUSHES``
counts every flush that the top registers outside reset, including those
dropped or with nothing to undo.

Slice ports
-----------

These face the top. ``req_*`` come from top registers and ``rsp_*`` go to
top logic. Lane ``i`` of an index bus occupies bits ``7i + 6`` to ``7i``.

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
     - offer register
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
