ci-01: constraint, placement and supply checks in CI
====================================================

CI's flow step runs through global placement and then ``make
check-floorplan``, which now also holds the placed netlist to each mode's
constraints and the placed database to legal SRAMs and connected supplies.
``scripts/check_constraints.tcl`` reads ``constraints/func.sdc`` or
``constraints/shift.sdc`` in a session of its own, with OpenSTA's "not
found" warnings made fatal, and runs ``check_setup -verbose`` for
unconstrained endpoints, unclocked registers, loops and clock faults.
``scripts/check_floorplan.tcl`` legalizes in its own session and runs
``check_placement``, checks that the SRAMs lie on the manufacturing grid
and clear of each other, that every supply pin is on its supply net, and
runs ``check_power_grid`` on VDD and VSS.

Each was seen to fail once on a bad input, with the checks at commit
1e8e408 on the placed database of run-05 (RTL 89c5fa4):

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - ``func.sdc`` with ``set_false_path -hold -from [get_ports rst_core_nn]``
     - ``[ERROR STA-0366] port 'rst_core_nn' not found.``, exit 1
   * - ``shift.sdc`` without the output delays of ``scan_out``
     - ``Warning: There are 8 unconstrained endpoints.``, exit 1
   * - ``es_bank1`` moved 200 um west, onto ``es_bank0``
     - ``FAIL  es_bank0.macro overlaps es_bank1.macro`` and ``FAIL  64 rows reach into SRAM keep-outs``, exit 1
   * - ``loop_ram.macro/VSS!`` disconnected
     - ``FAIL  loop_ram.macro/VSS! is not on VSS``, exit 1
   * - a buffer fixed off the rows, inside ``es_bank1``
     - ``[ERROR PSM-0069] Check connectivity failed on VDD.``, exit 1

The supply check also found a real fault on the first try: the scan
stitching created its sixteen port buffers after the grid's connections
were made, so at global placement they had no supply.

.. code-block:: text

   FAIL  scan_out_buffer_7/VDD is not on VDD
   FAIL  scan_out_buffer_7/VSS is not on VSS

The later stages connect every cell again, which hid it. The stitching
script now ends with ``global_connect``, and the same database then passes
with ``check_floorplan: all passed``.

``check_placement`` found nothing on two fixed buffers placed on top of
each other, nor on a fixed buffer inside an SRAM; OpenROAD's checker leaves
fixed cells and macros alone. That is why the SRAMs get a check of their
own, and ``check_power_grid`` catches a cell off the rows. Not run: the
whole ``make ci`` with these changes, which the next landing does.
