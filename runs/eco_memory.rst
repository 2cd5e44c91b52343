.. ------------------------------------------------------------------------------
.. eco_memory.rst
.. Memory of the ECO detailed route, three attempts
.. ------------------------------------------------------------------------------

=============================
ECO Memory
=============================

1 Outcome
=========

The ECO stage's detailed route still does not fit the 48 GB machine with
room for a second run beside it. Three attempts on the routed layout of run
``full_pass_fifth`` each passed 20 GB within ten minutes of the router's
first pass, and each was stopped there by a watchdog that samples the
resident size every 20 seconds. The repairs themselves fit easily, so the
stage now runs in three sessions, and the detailed route runs without the
timer (flow of commit db0e20f, ``make eco``).

2 Repair session
================

The repair session read the extracted parasitics of the routed layout and
repaired it as in section 8 of the Fifth Full Pass. On 8
threads it took 3 minutes 37 seconds and 4.65 GB at its peak, and it wrote
the database with the route guides of every net. The stage report read::

    (ps)            setup_wns   setup_tns   ends  hold_wns  hold_tns   ends   slew   cap
    before              -28.2     -1052.0    165      -6.3      -6.3      2    303     0
    repaired              2.0         0.0      0      10.0       0.0      0      0     0
    nets rerouted     350

After the incremental global route 398 nets had no wires (the 350 whose
pins changed and the nets of new cells), and 95,971 kept theirs.

3 Detailed route attempts
=========================

Each attempt read the repaired database in a session of its own on 8
threads. The next table gives the resident size that the watchdog read.

=====  ==========================================  ===================  =================================
Try    Change                                      Pin access, setup    First pass
=====  ==========================================  ===================  =================================
A      jemalloc as the allocator, decay of 1 s     1.0 GB, 4 minutes    15.4 GB at 10%, 21.3 GB 2 minutes
                                                                        later, still at 10%; stopped
B      guides of the 95,971 untouched nets         1.1 GB, 3.4 minutes  11.7 GB after 1 minute, 24.7 GB
       cleared (5,289 guides left)                                      after 5 minutes; stopped at 24 GB
C      single-step route, first pass with 3-gcell  3.3 GB, 4 minutes    8.5 to 9.8 GB after 3 minutes,
       workers and the incremental rip-up mode                          20.3 GB after 5 minutes; stopped
=====  ==========================================  ===================  =================================

The router of this build creates a worker for every tile of the die in its
first pass, and the memory grew with the part of the die that had been
worked, whatever the allocator, the number of guides or the worker size.
Try C freed memory between its batches (the size fell and rose again), but
not enough. The full route of the fifth pass held 32.3 GB after its first
pass and 37.5 GB at its peak on 12 threads, so the ECO route is expected to
need about as much as a full route. It was not run to the end on this
layout, so its time and peak are not known.

4 Not run
=========

No attempt finished, so the repaired layout was not extracted or signed
off. The sign-off run of the block does not read the ECO database.
