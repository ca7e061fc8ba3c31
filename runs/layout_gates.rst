Layout gates on faulty inputs
=============================

Each gate of the floorplan and placement stages was provoked once with a case from
``tests/cases/flow_gates``. All four stopped the stage with a non-zero exit.

.. list-table::
   :header-rows: 1

   * - fault
     - stage
     - message
   * - exception on a cell that does not exist
     - member_rx floorplan
     - ``FLOW-FAIL: constraints with warnings: [WARNING STA-0363] pin 'u_no_such_register/D' not found.``
   * - output delay of ``beat_valid`` taken away
     - member_rx floorplan
     - ``FLOW-FAIL: unconstrained endpoints: beat_valid``
   * - one SRAM moved onto its partner
     - realigner placement
     - ``FLOW-FAIL: illegal macros: u_buffer_p0.g_macro\[0\].u_sram.u_macro overlaps u_buffer_p0.g_macro\[1\].u_sram.u_macro``
   * - one register taken off VDD
     - member_rx placement
     - ``FLOW-FAIL: 1 unconnected supply pins, first: {g_lane\[0\].u_lane_align.aligned_found\[0\]$_DFF_P_/VDD}``

The top's case ran with the corrected lane pattern of :doc:`constraint_gates`, since the committed
constraints stop the top's floorplan before it gets there.

The floorplan check ``scripts/check_floorplan.py`` was also run on the hand-written layout in
``tests/cases/check_floorplan``, and failed as it should::

    FAIL outline aspect: 70.00 x 70.00 um is 1.00:1, target 1.7:1
    FAIL pin layers: signal pins on ['M5', 'M7'], above M6: ['M7']
    FAIL power pins: supply pins on ['M5'], target M6
    FAIL utilization: 0.01% of 4602.3 um2 core, target 62% (60.5 to 63.5)
    FAIL pin sides: 1 of 3 pins on the wrong edge ['rx_lane_data_0[0] on north']
    FAIL lane groups: lanes 0: 10.0 to 10.0 um, 1: 5.0 to 5.0 um
    3 passed, 6 failed
