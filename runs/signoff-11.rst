signoff-11: release 1.1 from a clean clone, and eco6-full
=========================================================

Commit 5250418 was cloned into a new folder beside the project's working
tree, with ``build/`` a link to an empty folder, and ran ``make signoff``
without the release bars. It builds and judges release 1.0 first, and then
the ECO of release 1.1 on that database.

Release 1.0 came out byte for byte as released: the final database has the
SHA-1 856b132c of signoff-10. The command gave

.. code-block:: text

   SIGNOFF PASS dsync: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable outside the project's working tree, where
the locked folder is not found; ``signoff lock`` passes in the working tree.
Our own steps of 1.0 all passed but one: the skew schedule measured every
row within its tolerance (80 rows ``ok``) and then failed to write its table,
because ``build/tables/base`` did not exist yet. Commit 2cad3a0 makes the
folder first, and the step run again in the clone passed.

The ECO gave the final database 5aa59487, the same as the working tree's
attempt 6 (``runs/eco-02-clear-alarms.rst``), and its timing ECO found no
miss at sign-off's parasitics. Its own steps:

.. code-block:: text

   signoff 1.1: gds passed
   signoff 1.1: views passed
   signoff 1.1: check-clocks-final passed
   signoff 1.1: skew-schedule FAILED
   signoff 1.1: hold-buffers passed
   signoff 1.1: exceptions passed
   signoff 1.1: verify-final passed

The skew schedule failed on ``wptr_ram`` A_CLK and B_CLK, 101 ps before the
core mean at the slow corner in both modes against a tolerance of 100 ps.
The tables that the clone wrote into ``runs/`` equal the committed ones.

The sign-off of the ECO's configuration on the same database (eco6-full, in
the working tree, while the clone ran) gave

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 530 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_in_port.u_decoder.command_slot[6]$_DFFE_PN0P_/Q 300.3 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_in_port.u_decoder.command_slot[6]$_DFFE_PN0P_/Q 300.3 fF (at most 300)
   PASS  slack        36 of 36 items passed, 530 s
   PASS  frozen       7 of 7 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  mutants      16 of 16 items passed, 1053 s
   PASS  drc          3 of 3 items passed, 1063 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF FAIL dsync_clear_alarms (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults

``command_slot[6]`` now also feeds the decode of the clear's entry. The
timing ECO's own check counted no capacitance miss on the same net, so its
figure lies a little under sign-off's and the repair did not run. Both
misses are listed in ``tb/pending``. The next run is the timing ECO with a
capacitance margin on this database, which resizes or buffers that net.

The clone's own sign-off run of the ECO configuration then gave the same
failure, and ``make signoff`` ended ``15 passed, 3 failed`` (the 1.0 skew
table, the 1.1 skew schedule and the 1.1 sign-off run):

.. code-block:: text

   SIGNOFF FAIL dsync_clear_alarms (not signed off): 29 passed; failed: electrical; not applicable: lock, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-10)
     - release 1.1 (eco6-full)
   * - setup, func, slow
     - +0.384 ns
     - +0.403 ns
   * - hold, fast
     - +0.059 ns
     - +0.061 ns
   * - worst capacitance, slow
     - 278.1 fF
     - 300.3 fF (limit 300)
   * - cells after synthesis
     - 13,961
     - 14,223
   * - power on the workload
     - 26.5 mW
     - 26.6 mW
