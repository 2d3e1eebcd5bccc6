Detailed route memory against threads (review R23)
==================================================

Run 026's detailed route peaked at 45.1 GB at 12 threads. Whether fewer
threads lower that peak was probed on run 026's global-routed database
(``5_1_grt.odb``, from the build of runs 026 and 027) with the flow's own
route settings, by a script outside the repository that ran the same
commands as the target written from it afterwards::

   make drt-memory-probe PROBE_THREADS=8 PROBE_LIMIT=840

The probe ran beside the global route of the release run 029 (7 threads),
so its times are slower than alone. It was stopped after 14 minutes, at 20%
of the first pass. Its progress lines, beside run 026's route log at 12
threads:

.. list-table::
   :header-rows: 1

   * - First pass
     - 8 threads: elapsed
     - 8 threads: memory
     - 12 threads (run 026): elapsed
     - 12 threads (run 026): memory
   * - start of the pass
     - 
     - 4.1 GB
     - 
     - 4.2 GB
   * - 10%
     - 4 min 53 s
     - 14.1 GB
     - 2 min 05 s
     - 14.9 GB
   * - 20%
     - 8 min 49 s
     - 25.0 GB
     - 4 min 46 s
     - 25.9 GB

The make target itself then ran once, beside the release run's ECO stage,
with ``PROBE_LIMIT=480``: it reached 10% of the first pass at 3 min 10 s
with 14.1 GB, as the script had, and was stopped there.

The memory follows the share of the die that the pass has routed, and
hardly the thread count: a third fewer threads held 0.9 GB less at each
mark. Fewer threads would therefore not lower the peak, which run 026 reached
in its second pass (45.1 GB), and would lengthen the route. Run 021 had
shown that the held data is released at the end of each pass (with another
allocator). No setting of the flow that bounds it was found; review R23
stays open.
