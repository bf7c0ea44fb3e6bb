r22: the 96-register layouts of r17 timed at 1,111 ps
=====================================================

Before any layout of the 900 MHz grade, the routed 96-register layouts of
r17 were timed at the grade's period from the sign-off outputs of r18
(netlists and SS parasitics), at the slice alone, at the top alone with the
slice's timing views, and flat over both levels. ``flow/path_classes.tcl``
sorts every setup endpoint within 40 ps of failing into classes by its
worst path, and keeps the worst path of each class::

    make SIZE=96 GRADE=900 CLASS_OF=_96 path-classes

The slice was timed twice: with the released budgets and only the period
changed (``constraints/prs_slice_func.sdc`` with ``set period 1111``,
written to ``build/tmp`` and passed as ``SLICE_SDC``), and with the grade's
budgets. The top's budgets did not change. Hold at SS was not short
anywhere but at the ports (below).

Classes
-------

.. list-table:: Setup at SS at 1,111 ps by class (ps; failing endpoints of those within 40 ps)
   :header-rows: 1

   * - Level
     - Class
     - Worst
     - Failing
     - Worst path
   * - slice, released budgets
     - offer hold loop
     - -37.9
     - 240 of 422
     - ``req_group_valid`` to ``u_update.level[35]``
   * - slice, released budgets
     - grant path
     - -32.3
     - 8 of 8
     - ``req_share_index[2]`` to ``rsp_grant_ok[0]``
   * - slice, grade budgets
     - offer hold loop
     - -31.6
     - 1 of 104
     - ``u_pick.rsp_offer_valid`` to the ``rsp_offer_valid`` pin
   * - slice, grade budgets
     - grant path
     - -2.3
     - 6 of 8
     - ``req_share_index[2]`` to ``rsp_grant_ok[0]``
   * - top
     - request broadcast
     - -26.7
     - 104 of 428
     - ``u_steer.req_share_index[30]`` to ``u_slice_1/req_share_index[30]``
   * - top
     - ports (rename)
     - -19.4
     - 2 of 10
     - ``rn_share_preg[20]`` to ``u_steer.req_share_rank[12]``
   * - top
     - top logic
     - -7.2
     - 3 of 9
     - ``u_steer.alloc_valid[0]`` to ``u_alloc.start_q[1]``
   * - flat
     - request broadcast
     - -27.6
     - 32 of 209
     - ``u_steer.req_commit_index[51]`` to ``u_slice_0/u_decode.commit_count[26]``
   * - flat
     - update tree
     - -20.1
     - 17 of 260
     - ``u_steer.req_share_rank[7]`` to ``u_slice_1/u_update.level[41]``
   * - flat
     - top logic
     - -7.2
     - 3 of 9
     - ``u_steer.alloc_valid[0]`` to ``u_alloc.start_q[1]``
   * - flat
     - walk
     - -3.7
     - 5 of 30
     - ``u_steer.req_flush_group[0]`` to ``u_slice_4/u_walk.head[5]``

The layout flow reads the budgets with a reference pin, and on a path from
an input port straight to an output port it charges the 5% derates on that
pin's clock path at both ends, 29 ps on the slice's grant path. Sign-off's
own constraint file for the same layout
(``build/signoff/prs_slice_96/timing/func/SS/effective.sdc``), read with the
period changed, gives -3.2 ps on that path and -38.3 ps behind
``req_group_valid``, so the grant class is smaller than the table shows.

No path from a log macro's read port came within 40 ps of failing at any
level. Flat timing keeps the grant path at about +55 ps and the offer hold
loop at about +75 ps (r18's +120.3 and +139.6 ps less the 65 ps by which
the period shrinks). The flat commit and flush hold from the mean arrival of
every register stays at -1.3 ps at SS, since hold does not depend on the
period.

Causes
------

The slice's two classes are bound by its budgets. The released budgets
leave the slice 326 ps behind ``req_group_valid`` and 416 ps between
``req_*`` and ``rsp_grant_ok`` at 1,111 ps, against 364 and 448 ps that the
r17 slice takes, while both paths keep 55 to 75 ps over both levels. With
``rsp_offer_valid`` at 940 ps the slice has 171 ps from its clock to the
pin, and r17's offer register and wire take 202 ps. Every one of these paths
was synthesized and repaired against 1,176 ps.

The top's request broadcast and the flat broadcast and update classes have
one cause beside the shorter period. In r17 the top's registers are clocked
at a mean of 383 ps at SS and the slices' at 300 to 383 ps (mean 332 ps),
so every path from a top register into a slice loses up to 83 ps to the
clocks, most into slices 1 and 6, whose trees start earliest. The worst
broadcast path spends 250 ps on four buffers along the spine. The same
spread is why the top's registers sit 48 ps later than the mean of every
register, which gives the -1.3 and -4.8 ps of commit and flush hold from
that reference.

The rename port path runs 540 ps of decode and rank adder behind a 470 ps
budget. Its reference register is clocked at 409 ps (late) and the
capturing one at 360 ps (early), so the 5% derates on a 390 ps clock tree
take 49 ps of it.

Fixes carried into the grade's first layouts
--------------------------------------------

* The slice's budgets move 60 ps of the offer hold loop and 30 ps of the
  grant path from the top into the slice (``req_group_valid`` at 690 ps,
  ``rsp_grant_ok`` at 330 ps), from the flat margins above.
* Synthesis and every repair run against 1,111 ps.
* The top balances its slices' clock pins after the tree is built (r23).

The grade's own layouts are judged in r23.
