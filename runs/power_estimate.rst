Power estimate at the clock tree stage
======================================

``scripts/power_estimate.sh ODB OUT_DIR [SDC]`` gives the workload's power on
a placed database, so that a layout idea can be judged after the clock tree
without routing and extraction. It writes the database's netlist without
fill, tap and end cells and runs the locked testbench's ``+test=workload`` on
it with Verilator, the scan inputs held at 0 by the testbench. The cells are
the kit's models, copied at run time for the R, L and SL names. Their UDPs
are replaced by equivalent modules and their ``delayed_`` inputs tied to the
pins, since Verilator reads neither. The macros are the kit's models with
one correction, described below. The run dumps SAIF of every cell and macro
pin over the whole run, as the sign-off activity does. OpenROAD then reads the
TT NLDM libraries of RVT, LVT and SLVT and the macros' libraries, estimates
placement parasitics with the platform's wire RC and the clock tree stage's
M5 clock wires, loads ``flow/constraints/func.sdc`` with propagated clocks and
reads the SAIF under the scope ``power_bench/tb/dut``. The per-instance
power goes through ``scripts/power_breakdown.py``, the same attribution as
``release-2_power_breakdown.txt``. The script fails when the simulation does
not end in ``BENCH PASS`` and when fewer than 95% of the pins are annotated.

Validation on release-2
-----------------------

The script ran on release-2's ``4_cts.odb``. The workload passed on the
netlist (records lost 0, 0.3110 records per st_clk cycle). 501,319 of
503,652 pins (99.54%) were annotated. The other 2,304 are the SRAM read-data
nets, whose SAIF entries OpenSTA does not take for the macro outputs and the
``read_word`` D pins that they drive. Those nets change a few hundred times in
the run, so their power is a few microwatts.

.. list-table:: Estimate on 4_cts.odb against sign-off on the final database (mW, TT)
   :header-rows: 1

   * - Figure
     - Sign-off, final, extracted
     - Estimate, 4_cts, placement
     - Difference
   * - total
     - 103.730
     - 103.821
     - +0.091
   * - clock network (with leakage)
     - 13.566
     - 13.945
     - +0.379
   * - sequential
     - 31.304
     - 31.109
     - -0.195
   * - combinational
     - 8.008
     - 7.938
     - -0.070
   * - macros (Liberty and fixed)
     - 50.852
     - 50.828
     - -0.024
   * - leakage
     - 1.466
     - 1.466
     - 0.000

The estimate is 0.09% above sign-off. The clock network reads 0.4 mW high
on the placement estimate of its wires, and the registers 0.2 mW low. Hold
buffers and routing detours come after this stage and change the total by
less than that. The units agree with the breakdown of the final database to
within 0.3 mW each (a lane 7.00 to 7.15 mW, a ``record_fifo`` 3.01 to
3.12 mW, the statistics engine 58.54 mW). The register-group table agrees to
within 0.05 mW a group, except ``stat_bank`` other (2.11 against 2.26 mW),
whose read registers see a different random stimulus than the sign-off run's.

Run time
--------

The full run took 18.2 minutes with 4 threads, against 26 minutes for the
sign-off power check alone on the routed database. Verilator peaked at about
4.1 GB.

.. list-table:: Steps of the run on 4_cts.odb
   :header-rows: 1

   * - Step
     - Seconds
   * - netlist, connectivity and cell models
     - 10
   * - Verilator
     - 273
   * - C++ build (``-O2``, declarations ``-O0``, 4 jobs)
     - 664
   * - workload run (17,420 cw_clk cycles)
     - 56
   * - power analysis
     - 83
   * - breakdown
     - 5
   * - **total**
     - **1,091**

Build and failures
------------------

The first runs failed, and the script now covers each cause:

* The kit's ``fakeram`` models write ``wd_in | mem[addr_in]``, so a counter
  written twice reads back as the OR of its values. The workload then failed
  with ``BENCH FAIL: workload: 329 checks failed, first: stream 0 bin 0 is 3,
  expected 2``, on the netlist and on the RTL alike, and the script stopped
  with ``power_estimate: FAIL: workload run did not pass``. The copies in the
  build folder write the whole word, as the macro does.
* A tracing-off setting on the testbench's file hides every instance below
  it in Verilator, and tracing the cells' inner wires doubled the C++ (1.3 GB,
  6.6 GB in Verilator). Only the cells' pins and the netlist's nets are
  traced now, and Verilator exits before the C++ build, so the run stays
  near 4 GB.
* Verilator writes a scope whose name holds brackets as ``]name`` and adds
  the model package as a second top instance, so OpenSTA stopped with
  ``STA-0169``. The script repairs both lines before reading.

A run with the scope ``power_bench/tb/wrong`` (``POWER_SCOPE``) passed the
workload and then failed as it should, with exit status 1, in 17.2 minutes::

  annotated: 0 of 503652 pins (0.00%)
  power_estimate: FAIL: power analysis failed, see .../power.log: Error: only
  0.00% of pins are annotated from .../activity.saif under scope
  power_bench/tb/wrong, fewer than 95%
