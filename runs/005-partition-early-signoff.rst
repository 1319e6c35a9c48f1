===================================
005 Early sign-off of the partition
===================================

The early sign-off ran on the placed DEF of run 003, with a scratch copy of the
sign-off settings. Three checks failed:

* ``constrained`` on ``scan_in`` and ``scan_out``, which had no port delay in
  ``func``,
* ``exceptions`` on the false path to ``scan_out``, which matched nothing, because a
  port without a delay is no endpoint,
* ``sdc`` on every port, because the sign-off configuration gave no port budget
  (``[[timing.port]]``) for ``chain_group``.

The scan ports now get the ``core_clk`` budgets in ``func`` and the false path is
gone. The port budgets are given in the partition's sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Fix
   * - ``constrained``
     - fail, ``scan_in`` and ``scan_out``
     - scan ports get the ``core_clk`` budgets in ``func``
   * - ``exceptions``
     - fail, false path to ``scan_out`` matches nothing
     - false path removed
   * - ``sdc``
     - fail, every port
     - port budgets added to the sign-off configuration

The early sign-off was not repeated on the partition after these fixes, so its
result is open. The clock tree, hold at FF and TT, shift-mode hold, routing and
IR drop were not checked.
