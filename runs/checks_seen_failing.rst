The project's own checks on bad inputs
======================================

Each of the project's own checks was run once on a deliberately bad input,
on 2026-12-22, to show that it fails.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - outcome
   * - ``scripts/check_floorplan.tcl``
     - the placed quadrant with bank 0's counter macro turned to R0
     - ``FAIL orientation u_bank0/u_counter/u_macro: R0, wanted MX``,
       ``FAIL back_to_back: counter macros 226.80 um apart``, exit 1
   * - ``scripts/four_state_reset.sh``
     - a copy of the register file without the reset of ``s_axi_bvalid``
     - ``unknown s_axi_bvalid = x at 7.266 ns``, ``FOUR-STATE FAIL``, exit 1
   * - ``scripts/event_latency.sh``
     - a limit of 5 core cycles in place of 16
     - ``latency over the limit``, ``LATENCY FAIL``, exit 1
   * - ``model/test_model.py``
     - deliberately broken copies of the model, one for each test
     - each test failed on its copy
