First whole sign-off runs
=========================

``signoff run signoff/tmu_bank.toml -j 5`` and ``signoff run
signoff/tmu_top.toml -j 5`` were run whole at RTL commit 63c7774 with the flow
of commit 5449fc6, with neither level routed. Every check that reads the
final database, its netlist, parasitics or GDS, or the bank's final timing
views, cannot run and stands open in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - tmu_bank
     - tmu_top
   * - lock, design
     - pass
     - pass
   * - bench
     - pass, 14 items
     - pass, 18 items
   * - coverage
     - pass (100% of lines and branches)
     - pass (99.6% and 98.5%)
   * - mutants
     - pass
     - pass (30 of 30, 20 of 20)
   * - size
     - pass (27,624 logic cells)
     - error, no final timing view of the bank
   * - goals
     - not applicable
     - pass (throughput ratio 1.292)
   * - sdc, constrained, exceptions
     - error, no final database
     - error, no final timing view of the bank
   * - every other check
     - open, no final database
     - open, no final database

Both runs ended ``SIGNOFF FAIL`` on the four errors above, which then had no
pending row::

    ERROR sdc          0 of 1 items passed, 0 s
            error run: files.odb: there is no file build/tmu_bank/final.odb
    ERROR size         0 of 1 items passed, 7 s
            error run: corner SS: there is no file build/tmu_bank/tmu_bank_SS.lib

Rows for them were added, and ``--only sdc,constrained,exceptions`` (with
``size`` at the top) then ends open at both levels. Those checks pass in the
early runs of both levels, which CI makes on the placed bank and on the top's
synthesized netlist with the bank's early views.

Checks on the databases that exist
----------------------------------

The configurations take the stage of the database as a variable
(``-D stage=...``), so that checks can be run on an earlier database.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Level and database
     - Checks
     - Result
   * - tmu_bank, after global route
     - equiv, rtl, structure, crossings, macros, placement, gatesim
     - each passes; grid lists 13,638 supply pins of late cells with no net,
       which the routing stage ties after fill
   * - tmu_top, after its tree
     - rtl, crossings, structure, equiv, macros
     - each passes, after top synthesis stopped recoding state machines and
       the crossings and unread inputs were listed

In those runs the checks end in FAIL only through their pending rows, because
signoff fails a pending row under which nothing fails. The rows stay, since
the whole run on the final database cannot make these checks, and each names
the database on which it passed.

Not run
-------

The layout checks (routing, antenna, grid on the final database, drc, lvs),
timing at the three corners in both modes, power, IR drop, levels and
record were not run at either level, because there is no final database.
