Own checks on the routed design
===============================

Commit ``f4d423f`` with the IR check of ``c1afcb1``, on the layouts of
``unit_route_2`` and ``cluster_route_4``. ``make checks STAGE=final`` ran the
simulations, power and clock gating checks at ``THREADS=2``; we stopped it in
flat timing once the cluster's sign-off had finished, and ran flat timing,
skew and the IR map again side by side (``make -j 3 check-flat-timing
check-clock-skew-vector_unit check-clock-skew-vector_cluster check-ir
STAGE=final THREADS=4``). The IR map reads the runs ``unit_signoff_3`` and
``cluster_signoff_2``. Power fractions are standard-cell power at the typical
corner with the SRAMs left out, so they are estimates.

::

    PASS  check-scan-vector_unit       35 chains simulated, 262 to 263 flops (spread 0.4%)
    PASS  check-scan-vector_cluster    176 chains simulated, 253 to 263 flops (spread 4.0%)
    PASS  check-reset-rtl              11 control outputs known in all 800 samples after reset
    PASS  check-reset-netlist          11 control outputs known in all 800 samples after reset
    PASS  check-clock-gating           vector_unit 98.8%, vector_cluster 97.6%, total 98.6% (45206 of 45855)
    PASS  check-slvt                   vector_unit 6.1%, vector_cluster 0.9%, total 4.9% (9115 of 186550)
    PASS  check-sram-idle-netlist      50 enable pins of 34 SRAMs over 3752 ns, 0 not at 0 throughout
    PASS  check-power                  full load 35.45 mW, idle 4.24 mW = 12.0%, partial load 10.68 mW = 30.1%
    PASS  check-flat-timing            setup ss func +28.6, hold ss func +11.9, hold ss capture +11.8,
                                       hold ff func +1.6, hold ff shift +5.8, hold ff capture +1.5
    PASS  check-clock-skew-vector_unit all 9185 flops 46.9 ps (latency 259.4 to 306.3 ps)
    PASS  check-clock-skew-vector_cluster each unit 46.9 ps, all 45772 flops 60.1 ps (422.6 to 482.7 ps)
    PASS  check-ir                     VDD 2.13%, VSS 2.48% at 1.25 x full load, at most 3% a rail

Before the ECO of ``cluster_route_4`` the same flat timing failed hold on
``cmd_data[27]`` (-7.3 ps at SS, -5.5 ps at FF). After it the closest hold
paths at FF are other command port bits into the command queue,
``cmd_data[23]`` at +1.6 ps and ``cmd_data[21]`` at +2.0 ps, so the next
round of this ECO should take them too. The IR check's worst points are the
top's drop under ``u_unit3`` (2.00% of VSS at 1.25 times) and ``u_unit1``
(1.62% of VDD), with the unit's own 0.47% and 0.51% on top. The sum is an
upper bound, since it adds the worst of each level wherever they lie.

The flat skew of 60.1 ps counts every register of the cluster, where sign-off
counts only the top's own (27.8 ps).
