r24: port budget entries in the released slice configurations
==============================================================

In every slice configuration the budgets of ``req_group_valid`` (750 ps in)
and ``rsp_offer_valid`` (940 ps out) stood after the ``req_*`` and ``rsp_*``
entries that also match them. Sign-off takes the first entry that names a
port, so those two ports were held to the general floors (300 and 600 ps),
and their own floors never applied. The SDC itself gives them 750 and
940 ps, so no figure was wrong, but the configurations did not say what was
meant. The two entries now stand first in all six slice configurations,
the grade's included.

Each released slice level was timed again on its released layout (DEF
hashes 027888f4, 088260dd, 3010f47d and a959f137, as in r20 and r21), each
with its own output folder::

    signoff run signoff/prs_slice.toml --only timing --out build/signoff/order_prs_slice
    (and prs_slice_eco, prs_slice_96, prs_slice_96_eco)

.. list-table:: ``--only timing`` on the released slices (8 checks each: corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions)
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS (ns)
     - Hold (ns)
   * - ``prs_slice``
     - 8 passed, SIGNOFF PARTIAL
     - 0.018887
     - 0.007547
   * - ``prs_slice_eco``
     - 8 passed, SIGNOFF PARTIAL
     - 0.015497
     - 0.0076
   * - ``prs_slice_96``
     - 8 passed, SIGNOFF PARTIAL
     - 0.026721
     - 0.008278
   * - ``prs_slice_96_eco``
     - 8 passed, SIGNOFF PARTIAL
     - 0.013231
     - 0.00508

The figures equal those of the release runs r20 and r21. PARTIAL is the
verdict of every ``--only`` run; the other checks were not run here.
