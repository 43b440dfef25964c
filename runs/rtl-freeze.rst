RTL freeze
==========

The RTL is frozen at commit ``8f65d4e``, the last change to ``rtl/``. Both
levels have since been routed to GDS from it, the bench passes all eleven
runs on it, and coverage (with mutants) runs in CI. A later change to
``rtl/`` needs a reason from a report, a review or a failing test, named in
its commit message.

.. list-table:: Areas at freeze, from the routed layouts
   :header-rows: 1

   * - level
     - die
     - core
     - run
   * - ``band``
     - 459.84 x 737.10 um (338,948 um2)
     - 450.24 x 721.98 um (325,064 um2)
     - sign-off of ``b09c7e6``
   * - ``aligner``
     - 2324.64 x 2222.64 um (5.167 mm2)
     - 2290.08 x 2184.84 um (5.004 mm2)
     - sign-off timing and layout run of ``328bbbe``

Coverage at freeze: 100 % of lines and 97.7 % of branches of the partition
(band sign-off of ``b09c7e6``); the top's coverage check passed in the runs
of ``0f9f62e`` and ``3c97eb0``.
