Design review
=============

The plan was reviewed before design work, against the requirements alone,
by working concrete cases through it, and read again later. Each finding below gives the
failing case, its severity, the fix made (or the reason for none), and the
test or run in this project that covers it. Bench runs are those of the
top-level testbench (see ``tb/README.rst``); layout runs are listed in
``runs/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Slices see only the lanes steered to them, so a group whose lanes all
       hit slice 3 advances only slice 3's head. Tags taken from slice 0
       repeat, other slices keep stale log words, and a flush undoes a
       different set of groups in each slice.
     - serious
     - Every slice sees every group (``req_group_valid``), advances its
       head and writes its whole log word, zeros included.
     - bench run ``test=review``: groups whose lanes each hit one slice,
       then a flush, with tags and every count compared with the model
   * - R2
     - Register ``r`` has count 1. Its last commit is sampled at edge 0 and
       a share of ``r`` at edge 1. The share sees count 1 and is granted,
       the commit lands at edge 2, and the picker offers ``r`` at edge 3
       while the share is still in flight, so ``r`` is allocated twice.
     - serious
     - The free test subtracts commits pending, so that share is refused.
       The picker offers a register only when its count and every pending
       update are zero.
     - bench run ``test=review``: a commit of a last mapping, then a share
       one and two cycles later under full allocation pressure; the
       scoreboard fails on any allocation of a mapped register
   * - R3
     - A flush and a rename group sampled at the same edge. Slice 0's busy
       rises a cycle later, so the group is granted and allocated, and its
       log write races the first walk read.
     - serious
     - The top holds the flush-cycle group from its own flush register, and
       each slice holds it from the same register.
     - bench run ``test=review``: flush and rename in one cycle, with
       shares and allocations in the group
   * - R4
     - ``fl_group`` equal to the head gave ``n = 0``, read as 64, so a flush
       with nothing to undo subtracted 64 groups.
     - serious
     - ``n = 0`` means nothing to undo. The core keeps at most 63 groups
       uncommitted, as the interface states.
     - bench run ``test=review``: a flush with ``fl_group`` equal to the
       head, alone and during a walk
   * - R5
     - A core reset just after the core side raised an acknowledge cleared
       it and the read data within one core cycle, so the 200 MHz side could
       catch the short pulse and return zero data.
     - serious
     - The core side of the register-port handshake is not cleared by the
       core reset, which only blocks new accesses until it ends.
     - bench run ``test=resets``: a core reset asserted in each cycle of
       a register read in flight
   * - R6
     - The top leaves reset a cycle before the slices, so the first group
       after reset is accepted while every offer is still invalid.
     - minor
     - ``gr_hold`` stays high until the slices' registered reset has ended
       and their offers are valid.
     - bench runs ``test=review`` (renames sampled at the second and third
       edges after a core reset ends) and ``test=resets`` (a register read
       in the first cycle after each reset ends)
   * - R7
     - The 12 um spine could not carry its nets: west of the hub about 513
       nets needed about 437 M4 and M6 tracks.
     - serious
     - The slice keeps its own offer and gets one ``req_offer_taken`` bit
       instead of an allocation bus. Grants, probe results and errors are
       merged by OR in the spine. The register-port logic sits at the west
       end with a narrow bus to the hub. Spine use at each cut stays below
       70% of the M4 and M6 tracks.
     - top global route with no overflow; the top floorplan check reports
       track use at each spine cut
   * - R8
     - The planned sizes (40,000 cells a slice, 20,000 at the top) are twice
       the estimates, so a slice of 45,000 cells would pass the size check at
       92% utilization.
     - serious as reported
     - None. The cell limit is a ceiling because synthesis settings alone
       move the count by half. The estimate is held instead by counting
       cells at the first synthesis, setting ``REGS_PER_SLICE`` to come
       nearest 20,000, and checking slice utilization against 46% on every
       landing.
     - first synthesis count in the table of runs; the slice floorplan
       check of utilization in CI
   * - R9
     - The three 8.36 x 28 um macros did not fit along the slice's 50 um far
       edge with their pin channels.
     - minor
     - The macros stand in one column along a long side, unrotated, with
       their pins facing the counts across a channel of at least 10 um (four
       macros at 128 registers a slice).
     - slice placement run; the slice floorplan check of macro orientation
       and keep-outs in CI

These figures were recomputed in the review and found to hold: the grant-path
budget (1,087 ps after uncertainty and derate against a 300/480/300 ps
split), the allocation path (about 900 ps with slice clocks 200 ps late), the
log read into a register beside the macro, flush
restore at ``n + 3`` cycles, a grant latency of two cycles, the notch at
exactly a quarter of the bounding box, and static IR drop of about 1.4% at the
top against its 2%. Hold and clock insertion between the levels could not be
shown to fail from the plan and are left to flat timing.

Second review
-------------

A second reading of the plan against the requirements gave five more cases.
Each was turned into a directed test or a check and run on the design as it
stood; the result before the fix is given with the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10
     - Head 10, a flush to group 8 restores groups 9 and 8 by ``t + 5``. A
       younger flush to group 9 that arrives after the walk has ended found
       no walk running and gave ``n = (8 - 9) mod 64 = 63``, so the slices
       subtracted 63 log words and live registers lost their counts. The
       new bench checks failed on the design as it stood.
     - serious
     - The slices keep ``walk_from`` after the walk. Until new groups have
       brought the head back to it, a flush into the undone range is
       dropped, in both revisions. The interface states when a flush to such
       a tag undoes a new group instead.
     - model scenarios for the flush after a walk; bench runs
       ``test=walks`` and ``test=review``
   * - R11
     - With every register mapped, the core can find a freed register only by
       repeating its allocation lanes. Each empty retry was a group: it took
       a tag and wrote a word of zeros, so 64 retries overwrote the live
       log words of older groups, and a later flush restored nothing.
     - serious
     - A request with a valid allocation lane is held, and takes no tag,
       when no slice has a valid offer in its cycle. The specification and
       the interface state that every group that is not held counts toward
       the 63 until it and every older group have committed.
     - model scenario for allocation retries; bench run ``test=sweep``
       (100 held retries, then an allocation once a register is freed)
   * - R12
     - The reset synchronizer's output falls asynchronously, and registers
       that the core reset does not clear (the core side's acknowledge and
       read data) used it as synchronous data. A reset in the setup window
       of the edge that loads them could raise the acknowledge with some
       data bits old or metastable. Simulation switches all bits together,
       so no test showed it; the structure was read from the RTL.
     - serious
     - ``prs_reset_sync`` passes its output through two plain flip-flops of
       the same clock, so both edges of every reset are synchronous where it
       is used. Resets act two edges later, as the specification gives.
     - bench run ``test=resets`` (the new reset timing, and reads with the
       reset asserted in every cycle of the access)
   * - R13
     - At the top, the slices are hardened blocks, and a timing-only
       Liberty view carries no power, so the top's IR analysis could miss
       the slices' current.
     - serious as reported
     - None needed. The top's sign-off counts each slice with the power of
       its own sign-off run (23.47 mW on the workload, 187.8 of 189.3 mW at
       the top) and reports the worst drop inside ``u_slice_3`` (r05).
     - the top's sign-off, power and ir checks
   * - R14
     - 24 updates a cycle raise the sum of counts by 8 a cycle, so the rate
       cannot be sustained: without flushes the long-run average is at most
       16. A figure taken from requested lanes would claim 24 without
       showing it.
     - minor
     - The specification defines the figure as applied updates over a
       256-cycle window at full rate from a preload of three quarters of
       the registers, with the drain left out. The bench counted applied
       updates in that window already.
     - bench run ``test=workload`` (figure ``updates_per_cycle``)

Review of the ECO revision
--------------------------

The ECO revision's retarget rules were reviewed later against the requirements, the specification and the
interface alone, by hand traces and a small cycle model of the text kept outside the project. It gave the six
cases below. In them ``W`` is ``walk_from``, a flush is sampled at ``t`` (the first) or ``s`` (a later one),
and ``R`` is the edge of the walk's last decrement. Each case became a scenario in ``tests/cases``, which
``make eco-scenarios`` runs on the ECO revision's RTL and holds to the model at every edge, with the
expected values typed in from the rules. All of them passed on the RTL and the model as they stood, so the
fixes are to the text alone. The edge numbers are those of the ECO revision as it ships, which registers
each flush before its compare (see Registered flush below).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - ``W = 20``, a flush to tag 10 at ``t``, then a flush to tag 9 at ``t + 1``. The walk reads tag 9
       at ``t + 13`` and restores it at ``t + 15``, so renames are held up to ``t + 14``. The interface
       gave the rule of a flush that meets no walk for each flush (``t + n + 3``, so ``t + 13`` and
       ``t + 5``), and nothing for a flush during a walk in the ECO revision, so no bench could check the
       hold or the counts by edge.
     - medium
     - The specification and the interface state that a flush sampled at ``s < R`` that retargets the
       walk to ``k`` more groups moves ``R`` to ``max(R, s + 4) + k``, that requests sampled up to
       ``R - 1`` are held and that the first accepted one is sampled at ``R``. The rules ``t + n + 2``
       (base revision) and ``t + n + 3`` (ECO revision) are given for a flush that meets no walk only. No
       change to the RTL or model.
     - ``retarget_restore_edge_eco.txt`` (hold, busy, head and counts at every edge up to ``R = t + 15``);
       ECO bench run ``test=walks``, ``check_retarget_hold`` at every offset of a second flush and
       ``retarget_chain``
   * - R16
     - ``W = 20``, flushes to tags 19, 18 and 17 at ``t``, ``t + 3`` and ``t + 6``, the later two each
       taken at the last decrement before it. ``R`` is ``t + 5``, ``t + 8`` and ``t + 11``. The limit of
       ``n + 5`` read from the first flush over the whole range gives ``t + 8``, and read from each
       flush's own new groups it fails for any retarget of a long walk. The text gave no reading.
     - medium
     - For a flush that retargets a walk, ``n`` in the limit of ``n + 5`` is its distance ``d`` from
       ``walk_from``, counted from its own sampling edge. The specification notes that its own ``k``
       groups alone can take longer. No change to the RTL or model.
     - ``retarget_chain_limit_eco.txt`` (each restore within its own ``d + 5``, busy high throughout);
       ECO bench run ``test=walks``, ``retarget_chain`` with gaps of 1 to 3 edges
   * - R17
     - ``W = 20``, a flush to tag 18 at ``t`` (reads at ``t + 3`` and ``t + 4``), then a flush to tag 16 at
       ``t + 3``, taken at ``t + 5``. "The next read at the following edge" allowed tag 17 to be read at
       ``t + 5`` or at ``t + 6``, with ``R`` at ``t + 8`` or ``t + 9``.
     - low
     - A retarget taken at edge ``e`` never changes the read issued at ``e``, and the next read is
       issued at ``e + 1`` whether or not the walk had reads left. ``R`` is ``t + 9``. No change to the RTL
       or model.
     - ``retarget_next_read_eco.txt`` (tags 17 and 16 restored at ``t + 8`` and ``t + 9``, two edges after
       their reads); ECO bench run ``test=walks``, ``check_retarget_hold`` for second flushes after the
       last read
   * - R18
     - ``W = 20``, a flush to tag 19 at ``t`` (``R = t + 5``), then a flush to tag 16 at ``t + 3``,
       taken at the last decrement. Had busy fallen for one cycle, the rename sampled at ``t + 5``
       would be accepted as tag 16 and its log word undone by the walk.
     - medium
     - ``rsp_walk_busy`` stays high without a break until the final ``R`` (``t + 10`` here), also when the
       retarget is taken at the edge of the last decrement. No change to the RTL or model.
     - ``retarget_last_decrement_eco.txt`` (busy at every edge, the rename at ``t + 5`` held, every count
       restored once and ``GROUPS`` unchanged); ECO bench run ``test=walks``, ``retarget_chain`` with a gap
       of 3
   * - R19
     - ``W = 5``, a walk to tag 60 (``m = 9``). A flush to tag 3 is numerically older than 60 but has
       ``d = 2``. A flush to the running target has ``d = m``. The rule of ``d`` and ``m`` was scoped to the
       base revision, so a tag compare could retarget the walk through 57 live groups.
     - low
     - In both revisions a flush during a walk is dropped when ``d = 0`` or ``d <= m`` and in the ECO
       revision retargets it otherwise. No change to the RTL or model.
     - ``retarget_wrap_drop_eco.txt`` (flushes to tags 3, 60 and 5 dropped, ``R = t + 13``); ECO bench run
       ``test=walks``, ``drop_across_wrap``
   * - R20
     - ``W = 20``, a flush to tag 15 at ``t``, then a flush to tag 12 at ``t + 1``. The base revision
       restores at ``t + 13`` and the ECO revision at ``t + 12``, so a rename at ``t + 12`` is held in one
       and accepted as tag 12 in the other, and a flush to tag 12 right after it is dropped in one and
       undoes that group in the other. The text said that the ECO bench took over the base revision's
       checks unchanged. Wording of the base revision's held flush also read as if it applied to both.
     - low
     - The ECO bench takes over the base revision's checks whose walk met no second flush, and checks
       with a join are timed to the ECO revision's ``R``. The held flush is marked as the base revision's
       in Flush and walk and in Reset. No change to the RTL or model.
     - ``flush_join_restore.txt`` (base revision) and ``flush_join_restore_eco.txt``, the same two
       flushes with each revision's outcome. The base case samples the flush to tag 12 at ``t + 12``,
       inside its walk, and the ECO case at ``t + 13``, after its rename has taken tag 12. The ECO bench's
       ``check_retarget_hold`` replaces the base revision's join window

Registered flush
----------------

The ECO revision as it ships registers each flush (``held_valid``, ``held_group``) before its tag
compare, so every step of a walk comes one edge later, the last decrement is at ``t + n + 4``, a
retarget moves ``R`` to ``max(R, s + 4) + k``, and every flush also holds the request sampled one edge
after it. The walk patch was read against these rules and cases were traced by hand, then typed in as
scenarios and run with ``make eco-scenarios`` on the patched RTL, where every edge is also held to the
model, and with ``tests/run_model_tests.sh``. Cases that agreed with the text and gave no row: restore at
``t + n + 4``, a retarget sampled at ``R - 1`` and a new flush sampled at ``R``, flushes at ``d = m`` and
``d = m + 1`` on consecutive edges, and a retarget across the tag wrap. The ECO bench runs
``test=walks``, ``test=review`` and ``test=resets`` passed as well. The RTL and the model agreed at every
edge of every case, so the three findings below were in the text, and the text is now fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - ``W = 20``, a flush to tag 16 at ``t`` (tags 19 to 16 read at ``t + 3`` to ``t + 6``,
       ``R = t + 8``), then a flush to tag 15 at ``t + 1``, taken at ``e = t + 3``. The specification says
       that the next read, the running target minus one, is issued at ``e + 1`` whether or not the
       running walk had reads left. Read so, tag 15 is read at ``t + 4`` and restored at ``t + 6``. The
       RTL and the model read tag 18 at ``t + 4`` and tag 15 at ``t + 7``, and restore it at
       ``R = t + 9``, as ``max(R, s + 4) + k`` gives. When the retarget is taken after the last read, no
       read is issued between that read and ``e + 1``, which "reads on without a gap" in the
       specification and "with no gap in the reads" in the interface deny.
     - low
     - The specification (Flush and walk, ECO revision) and the interface now say that the read at
       ``e + 1`` is the running walk's next group while it has reads left, and the running target
       minus one after its last read, so the reads pause up to ``e + 1`` when the retarget comes after
       the last read. No change to the RTL or model.
     - ``retarget_read_order_eco.txt`` (tag 15's register unchanged up to ``t + 8`` and restored at
       ``t + 9``). A copy of the RTL that loads the read address from the head at a retarget fails it
       at ``t + 6`` (``count of 7 is 0x2 on the RTL, expected 0x3``) and fails
       ``retarget_restore_edge_eco.txt``. ``retarget_next_read_eco.txt`` for the pause
   * - R22
     - A flush at the head (``n = 0``) at ``t``, then a flush to tag 18 at ``t + 1`` with ``W = 20``. In
       the ECO revision ``rsp_walk_busy`` is high at ``t + 1`` for the first flush alone, with no walk.
       The interface gives ``rsp_walk_busy`` (and ``STATUS[8]``) as walk running or slice in reset, and
       the specification excepts only the busy of reset from "while a walk is running". A check written
       from the port table would fail at ``t + 1``, and a reader who takes busy as a running walk has no
       ``R`` for the second flush. The RTL and the model take it as a new flush and restore at
       ``t + 7``, which the retarget rule also gives for any ``R`` up to ``s + 4``.
     - low
     - The specification and the interface (slice ports, ``STATUS[8]``) now say that in the ECO
       revision ``rsp_walk_busy`` is also high in the edge after a flush is registered, while its
       compare runs, and that a flush sampled in that edge is taken as a new flush. No change to the
       RTL or model.
     - ``flush_after_dropped_flush_eco.txt`` (busy at every edge, the second flush restored at
       ``t + 7``, then a flush into the open range dropped and an older one taken);
       ``r4_flush_at_head_eco.txt``. A copy of the RTL that raises busy from a flush only during a walk
       fails both at ``t + 1`` (``busy is 0x0 on the RTL, expected 0x1``)
   * - R23
     - Head 3, ``core_rst_n`` falls before edge ``A``, a flush to tag 2 is sampled at ``A`` and one to
       the older tag 1 at ``A + 1``. In the ECO revision the slices take the first at ``A + 2`` and
       register the second at ``A + 2``, whose compare would retarget the walk at their reset edge
       ``A + 3``. Reset lists the base revision's held flush among what a core reset clears, but not the
       ECO revision's registered flush, and says only that the slices may act on a request sampled at
       ``A + 1`` at ``A + 2``. Nothing shows at the ports, because the top answers with reset values from
       ``A + 2`` and the slices clear counts, head and walk at ``A + 3``. The RTL and the model clear the
       registered flush.
     - low
     - Reset now lists the ECO revision's registered flush among what a core reset clears, and says
       that a flush sampled at ``A + 1`` is registered but never taken. No change to the RTL or model.
     - ``reset_during_flush_eco.txt`` (head 2 at ``A + 2`` and 0 at ``A + 3``, busy until ``E + 5``, and
       the rename sampled at ``E + 5`` accepted as tag 0). A copy of the RTL in which the compare
       overrides the reset of the head fails it at ``A + 3`` (``head is 0x1 on the RTL, expected
       0x0``), where the other reset cases pass

Review of the 96-register derivative
------------------------------------

The rows below come from a review of the 96-register derivative by a reviewer who had no part in it and
got only the requirements, the specification and the interface. Each fault was then checked against the
RTL (``rtl/*.v`` with ``rtl/size96/prs_config.vh``), the reference model and the layout scripts
before the text was fixed. They already behaved as the fixed text says in every case, so the fixes are
to the documents alone.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R24
     - The specification said that 445 rows left the slice's pin edge 6 nm above an M4 track and that
       one more row puts it midway between two tracks, as at 128 registers. Worked on tracks at
       multiples of 48 nm, 446 rows put the edge 36 nm above a track and 12 nm below the next, 590 rows
       the same, and a rule that sought midway would have added seven rows. The 11.88 um spine
       (247.5 pitches) also seemed to keep the two rows of slices from being midway at once.
     - minor
     - The rule holds, and the text mixed two grids. The M4 tracks run at 12 + 48k nm in the slice and
       in the top. At 445 rows the edge (120,150 nm) lay 42 nm above the slice's last M4 track and 6 nm
       below the next, which put it 6 nm above a top M4 track in the bottom row. At 446 rows
       (120,420 nm) and at 590 rows (159,300 nm) it lies 24 nm from both of the slice's tracks, which is
       what the slice's floorplan script tests. Midway is measured on the slice's own grid, which the
       mirror carries with the slice. In the top the bottom row's edges lie 36 nm above a top M4 track
       and the top row's 12 nm above one, at both sizes (120,960 and 132,840 nm at 96). The
       specification (Derived sizes, Derived sizes at 96 registers) now names the grid of each figure
       and gives the top's phases. No change to the scripts.
     - the top's route at 96 with no router marker (r17); sign-off's routing and DRC of the top at 96
       (r18: 0 router markers, 0 DRC markers judged in 222 of 1,107 windows)
   * - R25
     - Slice 3 has every register from 0 to 95 at a count of 1 or more. Read by the letter, index 96
       has count 0 and no pending update, so it is the lowest eligible index, and an allocation returns
       ID 771, against the interface's rule that no invalid ID is allocated. Nothing kept the picker
       below ``REGS_PER_SLICE``.
     - minor
     - The RTL (``prs_slice_pick``) builds eligibility only for indices 0 to ``REGS_PER_SLICE - 1``, 12
       sections of eight at 96, and the model's search stops at the same bound, so a full slice shows
       no valid offer. The Picker section now says that only indices below ``REGS_PER_SLICE`` are
       candidates, and the slice ports that ``rsp_offer_index`` is below ``REGS_PER_SLICE`` while the
       offer is valid. No change to the RTL or model.
     - ``+test=invalid`` (full slice, every allocation below 768)
   * - R26
     - One register is free in the whole unit (ID 5: slice 5, index 0). Slice 5 offers it at edge 0,
       and the request sampled at edge 0 has no allocation lane. At edges 1 and 2 the register is the
       current and then the previous offer, so no slice shows a valid offer, and requests with an
       allocation lane sampled at edges 1 and 2 are held. The interface row for no register free did
       not apply, and the row for more allocation lanes than valid offers gave ``al_valid`` low and a
       tag.
     - minor
     - The top holds on offers (``offer_hold`` in ``prs_top``), not on free registers. The interface
       row now reads "no slice shows a valid offer in that cycle", and the row for more lanes than
       offers needs at least one valid offer. An offered register that a passing group does not take
       is left out of the next one or two loads, and the offer register keeps it in every cycle with
       ``req_group_valid`` low (see the specification, Picker), so a held request finds it at its next
       try.
     - ``one_free_register.txt`` (ID 5 offered at edge 0 and not taken by a share-only group,
       requests with allocation lanes held at edges 1 and 2 with no tag, ID 5 kept on offer from
       edge 3 and allocated at edge 5), and the ``retry_every_*`` cases
   * - R27
     - The hold list includes "the top is in reset", and a held cycle's valid share lanes are answered
       with ``gr_valid`` high. Reset gives every ``gr_valid`` low for a request sampled at ``A + 1``,
       and the top's input registers stay in reset up to ``E + 3``. The interface row for a share lane
       of a held request, invalid IDs included, did not say which applies.
     - minor
     - In the RTL the grant register loads its reset values (``gr_hold`` 1, the rest 0) from ``A + 2``
       to ``E + 3`` and the input registers are cleared over the same edges, so requests sampled from
       ``A + 1`` to ``E + 3`` are answered with ``gr_valid`` 0. The request sampled at ``E + 4`` is
       held by slice 0's busy from its own reset and answered with ``gr_valid`` 1 on its valid lanes.
       The model agrees. The interface (Rename and grant) now states these values once, and Holding
       renames, Reset and the invalid-ID row refer to them. No change to the RTL or model.
     - ``reset_gr_valid.txt`` (share lanes in every request from ``A - 3`` to ``E + 7``, and every
       answer checked). A copy of the RTL whose input and grant registers load the share lanes in
       reset fails it for every request sampled from ``A + 1`` to ``E + 3`` (``gr_valid is 0x5 on the
       RTL, expected 0x0`` first), and one that answers ``gr_valid`` 0 while slice 0 is busy fails it
       for the request of ``E + 4`` (``gr_valid is 0x0 on the RTL, expected 0x11``)
   * - R28
     - The offer hold runs from each slice's offer register through the top's NOR to the head, log and
       increment registers of every slice in one cycle, with no top register between. The
       specification said that skew between two slices costs nothing, because slices exchange data
       only through the top's registers, and that every ``req_*`` input comes from a top register and
       arrives 300 ps after the clock, which is false for ``req_group_valid`` (750 ps). The loop's
       200 + 550 + 390 ps fill the whole 1,141 ps, and in r07 the slices' mean arrivals spread over
       56 ps at SS.
     - minor
     - In the RTL every slice's ``req_group_valid`` is the registered lane flag, cleared when an
       allocation lane is valid and all eight ``rsp_offer_valid`` are low, and the slice's constraints
       give it 750 ps. Clock distribution now says that skew between slices enters only this loop,
       Grant path budget and the slice ports except ``req_group_valid``, and Offer hold budget takes
       the spread of the slices' mean arrivals out of the top's 550 ps (about 490 ps left at 128). No
       change to the RTL or constraints.
     - flat timing at 96 (``make SIZE=96 flat-timing``), which now names the loop: +139.6 ps of setup
       at SS, with the slices' mean arrivals spread from 299.8 to 383.1 ps (r18)
   * - R29
     - The spine row at 128 registers listed 144 broadcast, 58 steered, 32 offer, 15 merged and 12
       other nets, 261 in all, against its own 279 to 292. The slice ports give 18 steered nets a
       slice, 72 for the four slices west of the hub. The east cut, which at 96 carries 10 nets more
       than the west while it serves three slices against four, had no derivation.
     - minor
     - Recounted from the slice ports and ``prs_top``, ``prs_top_grant`` and ``prs_top_regs``: 144
       broadcast, 72 steered, 32 offer, 15 merged (the kept west grant merge and the kept east error
       and probe merges), 7 of slice 0's walk state, the hold, the lane flag that ``GROUPS`` counts,
       scan enable and the clock, 274 at the west cut. The east cut now has its own row, 251 to 281,
       because the east slices' returns can cross unmerged and their chains end under the hub. The
       measured figures stay with their runs (279 to 292 in r04, 274 and 284 in r17), all below 70%.
     - the top's floorplan check at global placement (``spine_west``, ``spine_east``), 274 and 284
       nets at 96 in r17

   * - R30
     - 900 MHz grade: the grant path split of 300, 480 and 300 ps adds up to 1,080 ps against the
       grade's 1,076 ps after uncertainty. With the slice's 300 ps in and 360 ps out, r17's slice
       misses from ``req_share_index`` to ``rsp_grant_ok`` by 3.2 ps at 1.111 ns, while the grant path
       keeps +55.3 ps over both levels.
     - serious
     - The grade splits the path 300, 446 and 330 ps: ``rsp_grant_ok`` leaves by 330 ps
       (specification, 900 MHz grade).
     - grade slice sign-off, output setup of ``rsp_grant_ok``; flat timing's grant path (r25)
   * - R31
     - 900 MHz grade: nothing bounds the clock offset between the top's registers and a slice. In r17
       the top's registers are clocked at 383 ps at SS and the slices' at 300 to 383 ps, so every
       request broadcast into an early slice fails at 1.111 ns, worst -27.6 ps from
       ``u_steer.req_commit_index[51]`` into slice 0, while slice 5, clocked with the top, keeps all.
     - serious
     - The grade's top balances the slices' clock pins to the latest of them after the tree is built
       (``SLICE_CLOCK_BALANCE``). The review proposed a window of 5 to 15 ps before the top's
       registers; the grade takes the simpler rule and judges the result in flat timing.
     - flat timing's clock table and request paths of the grade (r23, r25)
   * - R32
     - 900 MHz grade: the commit lanes fit no split. Even with balanced clocks the top delivers
       ``req_commit_index`` to slice 0 about 381 ps after its mean arrival, and r17's commit count
       cone needs 696.6 ps behind the pin, 1,077.6 ps against 1,076.
     - serious
     - The commit lanes get a slice budget of their own, 370 ps, so that the slice's synthesis and
       repair hold the cone to 706 ps.
     - grade slice sign-off (``req_commit_*`` entry); flat timing into ``u_decode.commit_count`` (r25)
   * - R33
     - 900 MHz grade: with 940 and 750 ps the offer hold loop fails both slices of r17 at 1.111 ns
       (-23.7 ps out of the offer register, -38.3 ps behind ``req_group_valid``) while the loop keeps
       +74.6 ps over both levels and the top's window is 614 ps.
     - serious
     - ``rsp_offer_valid`` leaves by 900 ps and ``req_group_valid`` arrives at 690 ps, which leaves
       the top 514 ps less the slices' spread. The review proposed 695 ps; the grade gives the slice
       5 ps more.
     - grade slice sign-off; flat timing's offer hold loop (r25)
   * - R34
     - 900 MHz grade: r17's ECO slice at 1.111 ns keeps about +3.2 ps behind ``req_group_valid`` at
       695 ps, because the patch's path to ``u_walk.head`` took a thin-spread ``NAND2x1`` and seven
       walk spares over 113 um of wire, and its slow last edge raised the register's setup.
     - serious
     - The grade's spare plan holds the patch's kinds in four groups beside the walk registers and a
       group on the entry from ``req_group_valid`` (specification, Spare cells of the grade). At
       1.111 ns the grade's patch first met no such chain: its path to ``u_walk.head`` kept over
       100 ps, and the worst path of the ECO slice is base logic.
     - grade ECO report and ECO slice sign-off (r23, r25)
   * - R35
     - 900 MHz grade: the rename inputs' 470 ps leave 606 ps inside the top, and r17's path from
       ``rn_share_preg`` to ``u_steer.req_share_rank`` needs about 624 ps (-17.7 ps in the top,
       -19.7 ps flat), a hold buffer on the port's stem included.
     - serious
     - No change of budget. Synthesis and repair against 1,111 ps close the path in the grade's top.
     - grade top sign-off, setup from ``rn_*`` (r25)
   * - R36
     - 900 MHz grade: ``u_steer.alloc_valid`` to ``u_alloc.start_q`` misses by 7.2 ps at 1.111 ns in
       r17, seven of its 19 gates RVT.
     - minor
     - None needed beyond synthesis and repair at 1,111 ps.
     - grade top sign-off (r25)
   * - R37
     - 900 MHz grade: flat timing's commit and flush hold of -1.3 ps (SS) and -4.8 ps (FF) from the
       mean arrival of every register comes from the top's registers being clocked 48 ps after that
       mean. Port hold was not judged in flat timing.
     - minor
     - The slices' clocks are balanced (R31), flat timing writes the port tables from both
       references, and the grade's checks fail on negative port hold in either.
     - ``make SIZE=96 GRADE=900 checks``, flat timing's ``ports`` and ``ports_top`` tables (r25)
   * - R38
     - The configurations' entries for ``req_group_valid`` and ``rsp_offer_valid`` stand after the
       ``req_*`` and ``rsp_*`` entries that also match them, so their floors never apply.
     - minor
     - The specific entries stand first in every slice configuration.
     - ``--only timing`` of the four released slices (r24)
   * - R39
     - 900 MHz grade: the locked bench script runs the core clock at 1.176 ns in every build.
     - low
     - None. The bench checks function, and sign-off's bench, power and gate-level runs take the
       period from the grade's design files (1.111 ns).
     - grade slice sign-off, power on the workload at 1.111 ns (r25)
   * - R40
     - Gated macro clocks: a clock-tree step that balanced the gated macro pins with the register leaves
       would take away the macros' lead, 34 to 43 ps at FF at 128 registers and 40 to 50 ps at 96 (60 to
       80 ps at SS) on the release 1.2 layouts. With the typical-only view's 50 ps of input hold applied
       at FF, 25 of the 312 timed macro inputs then fail hold at 128 (worst -7.9 ps) and 56 of 234 at 96
       (worst -11.5 ps). Buffering them costs about 6.1 um2 at 128, where 3.98 um2 is left under the 47%
       ceiling, so the slice would end near 47.05%.
     - serious
     - Each macro's two gates take the place of its buffer and of its clock net, three levels above the
       nearest register leaf, and are not balanced with the leaves (specification, Gated log-macro
       clocks). The clock-tree step takes the gates' clock pins off the clock while the tree is built.
     - ``make checks`` macro clock check (lead over the mean register arrival and hold at every timed
       macro input, SS and FF), sign-off hold at FF, the targets check of utilization (r27, r28)
   * - R41
     - Gated macro clocks: the wrapper's ``ICGx1_ASAP7_75t_R`` drives a 25 fF macro clock pin in about
       85 ps at FF and 210 ps at SS, against 33 and 66 ps for the ``BUFx12`` that drove both pins, with a
       slew of about 400 ps at SS. On a routed 96-register slice the macro pins then lag the mean register
       arrival by up to 65 ps at SS, and 92 of 234 macro inputs fail hold at FF (worst -19.6 ps).
     - serious
     - The clock-tree step sizes each macro gate to ``ICGx4_ASAP7_75t_L``, which drives one pin in 33 ps
       at FF and 71 ps at SS. The pins then lead by 43 to 58 ps at FF and 75 to 89 ps at SS.
     - ``make checks`` macro clock check, seen to fail on a copy with one gate of the RTL's size
       (``make macro-clock-test``), sign-off's electrical check
   * - R42
     - Gated macro clocks: the write gate was expected to save nothing on the workload, since every cycle
       of the full-rate window logs a group. Sign-off's power averages the whole workload run (2,039
       cycles at 96 registers, 2,082 at 128), and ``write_q`` is high in only 16.3% and 17.1% of them,
       because the drain commits without renaming. An estimate from the read clocks alone (about 39%) then
       disagrees with sign-off's figure (about 71%).
     - medium
     - None to the design. The specification gives the cost of a clocked cycle (2.69 pJ a pin) and both
       savings, at full rename rate and on the workload.
     - sign-off power on the workload at every level, before (r26) and after (r27, r28), with the macro
       clock pins apart in the breakdown (``flow/power_breakdown.py``)
   * - R43
     - Gated count banks: ``commit_count`` and ``inc_q`` hold a cycle's commits and granted increments
       for one cycle and reload zeros in the next. With a gate enabled by a valid commit lane, a register
       at count 2 committed in cycle ``k`` and not in ``k + 1`` keeps ``commit_count`` at 1, so the update
       tree subtracts it twice and the picker can offer a mapped register. With ``inc_q`` gated by the
       group, a ``COUNT`` read after a burst of shares reads one low.
     - serious
     - None to the design. The banks stay ungated and reload every cycle.
     - the testbench on the changed RTL, equivalence of every netlist with the RTL
   * - R44
     - Gated count banks: ``level`` changes on commits, takes and walk decrements as well as on granted
       increments. A gate enabled by the group misses every commit-only cycle, so no commit of the
       workload's drain reaches a count. An enable that covers every change includes the granted
       increments, whose path from ``req_group_valid`` keeps +19.0 ps at SS into ``level`` at 128
       registers, while a gate clocked a buffer level ahead of the leaf needs about 73 ps of setup, so
       its gating check fails by about 70 ps.
     - medium
     - None to the design. ``level`` stays ungated.
     - the testbench's workload and random runs on the changed RTL, sign-off setup at SS
   * - R45
     - Gated count banks: the banks reset synchronously from ``rst_q`` through their data inputs. A gate
       whose enable leaves out ``rst_q`` can stay closed through a core reset in which no group is
       logged, so the counts survive it, and at power-up such a gate keeps the banks unknown in the
       four-state run.
     - medium
     - None to the design, since the banks stay ungated. A gate added to a reset register must take
       ``rst_q`` into its enable.
     - four-state reset check of the RTL and netlists (``make checks``), the testbench's reset runs
   * - R46
     - Gated macro clocks: the macro qualifies every access with ``ren_in`` and ``wen_in``, so a gate
       held open changes no port, log word or count. A write gate tied open passes every testbench run,
       the four-state run and equivalence, and still meets the 30% power target. The release 1.3
       clock-tree step, run on the new RTL, would reconnect the macro pins to a buffer and leave both gates
       driving nothing.
     - medium
     - A test of the edges at every macro clock pin against walk reads and logged groups, outside the
       locked testbench, and a layout check that each macro pin is driven by its gate, whose enable comes
       from ``read_enable`` or ``write_q`` and whose test enable is ``scan_en``.
     - ``make gate-edges`` in both revisions at both sizes, which ``make gate-edges-test`` sees fail with
       a gate held open and with an enable a cycle early; ``make checks`` macro clock check, seen to fail
       on a gate enabled from the wrong register (``make macro-clock-test``)
   * - R47
     - Gated macro clocks: at 96 registers the net three levels above the nearest leaf is the slice's
       ``core_clk`` port net. Six gate clock pins of 2.13 fF replace three buffer inputs of 1.16 fF, the
       net's load rises from 21.6 to 30.0 fF, and every register is clocked about 21 ps later at SS and
       11 ps later at FF. That moves the insertion delay that the top's clock balance and flat timing see.
     - low
     - None to the clock plan, since the lead is worth more than the delay. The slice's timing views carry
       the later insertion to the top.
     - flat timing at SS and FF of both 96-register builds with port hold judged (r27, r28)

The review recomputed these figures and found them to hold: the invalid IDs and their ``COUNT``
addresses, the error edges, an invalid ID beside a valid one and during a walk, the log at the tag wrap
and the undone range across it, the slice and top outlines, the spares, the spine at 70%, the pin edge of
50.004 um with its 198 pins, the grant-path budget, the cell count and the throughput window. Of its open
questions, the specification now gives the place of the top row and the strip above it (Physical plan),
the slice's pin layer, pin pitch and strap keep-outs, the picker's structure, the east cut's derivation,
and the first accepted request after a join in the base revision, which the interface also gives. Power
and IR at 96 registers wait for sign-off of the derivative. The size of the rename map table, which
decides whether it fits the shorter notch (201.2 x 132.8 um), is not given in these documents.

Rows R40 to R47 come from the review of the gated log-macro clocks, which worked the change through
against the requirements, the specification and the interface, with timing on the release 1.2 layouts and
on a routed 96-register slice of the gated RTL. It recomputed these figures and found them to hold: 2.29 mW
a macro clock pin at 850 MHz (1.345 pJ an edge), about 39% off each slice from the read gates alone,
+585 ps of gating setup at SS and +147 ps of gating hold at FF with the gates clocked from the trunk, one
edge a read or logged group through back-to-back flushes, a flush as a walk ends, a core reset in mid-walk
and mid-write, the first cycle after reset, scan shift and the ECO revision's retarget, and the walk patch
applying to the changed RTL unchanged.
