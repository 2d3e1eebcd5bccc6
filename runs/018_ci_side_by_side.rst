CI with the RTL checks beside the flow
======================================

``.ci/run`` now starts the lint, the sign-off's bench group (lock, design,
bench, mutants, coverage), the unit benches, the four-state check and the
model beside synthesis and placement, and runs the placed-design checks one
after another, since they share the flow's stage stamps. It was run as CI
runs it (a fresh clone of ``98a7dc0``, ``CI=true``, an empty ``HOME``, no
input) while the ECO of run 017 held the machine. Every step passed::

   == bench                passed in 386 s
   == units                passed in 25 s
   == fourstate            passed in 13 s
   == lint                 passed in 6 s
   == model                passed in 153 s
   == place                passed in 4611 s
   == placed               passed in 152 s
   == early                passed in 176 s
   == floorplan            passed in 25 s
   == floorplan-bad-input  passed in 23 s
   == scan-shift           passed in 420 s
   11 passed, 0 failed

The RTL checks were done after 6.5 minutes, well inside placement. The run
took 90 minutes, of which placement was held stopped for 37 while the ECO's
detailed route needed the memory, and the rest shared the cores with it. On
an idle machine synthesis and placement take 32 minutes (run 017), so the
whole run should take about 45, against the 20 aimed at. That figure is an
estimate and was not measured.
