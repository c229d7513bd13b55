DRC beyond one draw on top-18
=============================

Sign-off's ``drc`` runs the kit's deck on a random draw of the die's
windows: 665 of the top's 3,321 and 44 of the lane's 216. A window that no
draw reaches is not checked. The whole runs use the default draw. We ran the
top again with ``--only drc --seed 2`` and ``--seed 3`` on top-18 (the GDS
of commit a27b5b9, which the clean rebuilds reproduce), each with its own
``--out``, beside other work at the lowest scheduling priority. Each took
about 2.5 hours.

.. code-block:: text

   seed 2  PASS  drc  3 of 3 items passed, 9216 s
                 note: the deck ran on 665 of the die's 3321 windows; --seed draws others
                 note: 395033 markers lie in 16 rules that stock blocks break too, and are not judged
   seed 3  PASS  drc  3 of 3 items passed, 9130 s
                 note: the deck ran on 665 of the die's 3321 windows; --seed draws others
                 note: 409437 markers lie in 16 rules that stock blocks break too, and are not judged

No draw found a marker in a rule that is judged. The markers in the rules
that stock blocks also break, by rule, counted from each run's
``violations.txt``:

.. list-table::
   :header-rows: 1

   * - Rule
     - Seed 1 (whole run)
     - Seed 2
     - Seed 3
   * - ``V7.M8.AUX.2``
     - 234,868
     - 223,002
     - 235,739
   * - ``V4.M5.AUX.2``
     - 60,505
     - 58,825
     - 59,470
   * - ``V6.M7.AUX.2``
     - 40,992
     - 38,163
     - 41,137
   * - ``V2.M3.AUX.2``
     - 25,932
     - 25,492
     - 25,200
   * - ``M1.S.2``
     - 16,988
     - 16,252
     - 15,136
   * - ``LIG.S.4-5``
     - 15,764
     - 15,146
     - 14,177
   * - ``V5.M6.AUX.2``
     - 15,134
     - 14,527
     - 15,320
   * - ``M4.S.5``
     - 2,358
     - 2,186
     - 2,330
   * - ``LIG.LISD.S.7``
     - 744
     - 774
     - 362
   * - ``M5.S.5``
     - 268
     - 276
     - 260
   * - ``V0.S.1``
     - 217
     - 228
     - 132
   * - ``GATE.S.1``
     - 77
     - 66
     - 88
   * - ``M4.S.3``
     - 63
     - 54
     - 44
   * - ``M4.S.4``
     - 21
     - 24
     - 24
   * - ``V1.S.4``
     - 12
     - 12
     - 12
   * - ``LIG.SDT.S.8``
     - 6
     - 6
     - 6
   * - Total
     - 413,949
     - 395,033
     - 409,437

The same 16 rules appear in every draw, with similar counts. The lane's draws
with seeds 1, 2 and 3 passed as well (runs/signoff-top-18-whole.rst, Other
draws and a clean rebuild).

The report gives only the number of windows drawn, not which ones, so the
union of the draws is not known. Three draws of 665 windows each reach at
most 1,995 of the top's 3,321 windows, and fewer if they overlap. The lane's
three draws of 44 reach at most 132 of its 216. The rest of both dies has
not been through the deck.
