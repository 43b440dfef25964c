Power breakdown of release 2.2
==============================

The power breakdown (``doc/power.rst``) ran on the routed levels of release
2.2 in the main checkout, with ``flow/power/power.mk`` given to make beside
the project Makefile. Every run had the power scripts of commit ``b413f52``
(``ad4b757`` after it changed only release 2.3's sources). The header line of
each report names the commit that was checked out when it was written:

.. code-block:: text

   make power-report POWER_LEVEL=band POWER_RELEASE=2.2 POWER_CASE=full      20 s, commit b413f52
   make power-table POWER_LEVEL=aligner POWER_RELEASE=2.2                   25 min, commits 937417a to 944bc63
   make power-cases                                                          1 s
   make power-report POWER_LEVEL=band POWER_RELEASE=2.3 POWER_CASE=full      20 s, commit 72813b0
   make power-report POWER_LEVEL=aligner POWER_RELEASE=2.3 POWER_CASE=full   6 min, commit 72813b0

``power-table`` ran the top's five cases one after the other (about 6
minutes each, two runs of the simulator for a case of the harness). The
reports are in ``build/power/2.2/LEVEL/CASE/report.txt``.

Reproduction
------------

.. code-block:: text

   PASS 14.692 mW against 14.691 mW of build/signoff/band-150-eco2/report.json, +0.01 % (within 3 %)
   PASS own part 31.657 mW against 32.415 mW of build/signoff/aligner-150-eco2-power/report.json, -2.34 % (within 3 %)
   PASS activity annotates 100.0 % of the pins (at least 95)

The partition matched sign-off from the first run. The top came out at
31.02 mW on its first run, 4.3 % low. Two causes were found:

* The behavioural SRAMs return X from words that were never written, and
  about 4,000 nets of the adaptation path stayed unknown for 10 to 30 % of
  the run, without toggles. Starting the flops from random values alone
  changed nothing. Preloading the memories with random words
  (``flow/power/preload.py``) removed every unknown and added 0.30 mW. A
  run of the whole top in the simulator's two-state mode gave the same
  figure within 0.02 mW, but took 25 minutes on one thread against 4.
* The timer gives no switching power on SRAM and partition output pins.
  Counted from the nets' extracted capacitance, these wires add 0.331 mW.
  Sign-off's macro group is 0.009 mW above the timer's, which matches the
  0.010 mW of the SRAM outputs.

.. list-table::
   :header-rows: 1

   * - top's own part
     - mW
     - against 32.415
   * - four-state run, timer only
     - 31.023
     - -4.3 %
   * - memories preloaded, timer only
     - 31.326
     - -3.4 %
   * - with the wires of macro pins
     - 31.657
     - -2.3 %

The remaining 0.75 mW is switching power; the internal power is within
0.03 % of sign-off's and the clock network within 0.01 %. Activity read
from a VCD of the first 40 us of the top gave the same power as the SAIF
within 0.1 %, so the annotation path is not the cause. The cause was not
found.

Case table
----------

.. code-block:: text

   case                total      own    parts  clock network      registers  combinational         macros  leakage
   full               90.426   31.657   58.770          9.809         17.798          3.061          0.982    0.007
   frozen             79.271   16.697   62.575          5.359         10.007          0.966          0.358    0.007
   narrow_stopped     46.837   30.589   16.248          9.994         18.427          1.399          0.763    0.007
   narrow_running     53.415   30.785   22.630         10.070         18.423          1.448          0.837    0.007
   idle               39.597   29.961    9.636         10.070         18.229          0.890          0.765    0.007
   full span with the partitions at their own runs on the top's activity: 94.624 mW (15.300, 15.860, 16.105, 15.702)

   frozen           aligner    u_adapt.u_history_gate           0.417     8.854    4.7%     94.7%  PASS
   frozen           aligner    u_adapt.u_correlator_gate        0.115     6.962    1.7%     80.0%  PASS
   narrow_stopped   u_band1    u_band_gate                      0.005    13.467    0.0%    100.0%  PASS
   narrow_running   u_band1    u_band_gate                      0.080    13.467    0.6%    100.0%  converter clock running, not under the rule

The first table run counted 1.81 mW in each band whose converter clock was
stopped: the timer gives the tree of a clock port its clock's rate whatever
the annotation says. A stopped or slowed clock is now defined again at the
period of its measured rate (commit ``b413f52``), and such a band counts
0.282 mW. Removing the clock outright crashed the timer.

Bad inputs
----------

.. code-block:: text

   control          as expected: PASS activity annotates 100.0 % of the pins (at least 95)
   figure_near      as expected: PASS 0.022 mW against 0.023 mW of near, -1.96 % (within 3 %)
   figure_far       as expected: FAIL 0.022 mW against 0.025 mW of far, -9.09 % (within 3 %)
   sparse           as expected: FAIL activity annotates 38.9 % of the pins (at least 95)
   garbled          as expected: FAIL power timer: Error: power.tcl, 87 activity file line not understood: (stage (T0 1) (T1
   no_gate          as expected: FAIL regional gate u_other.u_icg is not in the netlist
   missing_spef     as expected: FAIL power missing input build/power/cases/missing.spef
   7 passed, 0 failed

Release 2.3
-----------

The same script ran unchanged on the low-power levels. The partition, with
41 clock gate cells in its netlist, gave 12.923 mW against sign-off's
12.921 mW (+0.01 %), 11.397 mW of it behind ``u_band_gate``. The top's own
part gave 25.545 mW against 26.048 mW (-1.93 %), 77.235 mW with the
partitions against 77.78 mW. The cases of release 2.3 were not run here.
That top was later replaced by the released one, whose breakdown and cases
are in ``release-2.3.rst``.

Not checked
-----------

The partition bench runs only the full span, so the partition's cases come
from the top's harness runs. The per-band runs at the top take the
partition's constraints, so the bands' outputs see the SDC's 20 fF loads and
not the top's wires, which the top counts. The harness's window was checked
against the length of the activity only. Glitch power is not counted, as at
sign-off.
