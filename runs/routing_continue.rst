=====================================================
Detailed routing of full-21 beyond six rounds (trial)
=====================================================

Run full-21's detailed routing stopped at its cap of six rounds with
28,794 violations, still falling by 12% a round (runs/full21.rst). Two runs
measured what further rounds give, on the same netlist (RTL 30f697f) and
flow (commit 280fc02 for the stages before routing, the flow of commit
44375b7 for the routing stage, whose scripts are unchanged since).

Uncapped routing from global routing
====================================

``make route FLOW_THREADS=10`` in a copy of full-21's build folder up to
global routing, without ``FLOW_DRT_END_ITER``. The first six rounds repeated
full-21's counts exactly (the thread count was the same), and the run was
stopped during its tenth round, at the end of the session's time::

    [INFO DRT-0199]   Number of violations = 28794.    (round 5, 24 min)
    [INFO DRT-0199]   Number of violations = 26846.    (round 6, 24 min)
    [INFO DRT-0199]   Number of violations = 25361.    (round 7, 27 min)
    [INFO DRT-0199]   Number of violations = 24410.    (round 8, 40 min)

Rounds 6 to 8 took off 6.8%, 5.5% and 3.7%, and took longer each time. At
that rate the router's 64 rounds would not reach 0 in one session of eight
hours, and the stage saves its database only at the end.

Continuing a routed database by single steps
============================================

A second ``detailed_route`` call on the routed database starts its own
schedule again and rips up every net in its first rounds (runs/full21.rst:
29,514 and 29,540). The router's single-step mode (``detailed_route
-single_step_dr``, then ``drt::step_dr`` with the nine arguments of one
round, and ``drt::step_end``) lets a script choose the rounds. A scratch
script outside the flow loaded full-21's ``5_2_detail_route`` database at 5
threads and ran four steps. The arguments are size, offset, maze
iterations, route-shape cost, marker cost, fixed-shape cost, marker decay,
rip-up mode (0 DRC, 1 all, 2 near DRC, 3 incremental) and follow-guide; the
costs were chosen by the script, since the router's own schedule prints no
arguments.

.. list-table::
   :header-rows: 1

   * - Step
     - Arguments
     - Violations
     - Time
   * - Set-up without pin access (``-no_pin_access``)
     - 
     - 
     - 96 s
   * - Incremental
     - 7, 0, 3, 8, 8, 8, 0.95, 3, 1
     - 29,514
     - 6 min
   * - Near DRC
     - 7, -1, 8, 8, 32, 8, 0.95, 2, 0
     - 27,988
     - 44 min
   * - Near DRC
     - 7, -2, 8, 8, 32, 8, 0.95, 2, 0
     - 27,185
     - 34 min
   * - DRC only
     - 7, -3, 8, 16, 32, 8, 0.95, 0, 0
     - 24,466
     - 32 min

The database was then written (``drt::step_end``, ``write_db``). Its last
step's violations by layer::

    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing         10      0      2      0      8      0      7      0
    Metal Spacing        0    956      0    815      0   2762      0   1330
    Short                0   7172      5   5357      5   3858      1   2178

Two earlier tries of the same script failed and are kept here: a first step
in rip-up mode 0 or 2 does nothing (0 seconds), because the loaded database
carries no markers, and a first step that rips up every net (mode 1, 8 maze
iterations, with or without pin access) reached 67,420 violations at 30% of
its round and was stopped.

Conclusion
==========

A routed database can be carried on by single steps from where it stands,
at the cost of one incremental step of 6 minutes and a set-up of 2 minutes
without pin access, so that routing can go on across sessions from a
saved database. Both ways reach about 24,400 to 24,500 after three more
rounds, and both fall by only 4 to 7% a round. The router is not
converging toward 0 at a useful rate on this placement: the violations lie
where global routing left overflow (runs/full21.rst,
runs/global_route_rounds.rst), and the cause to remove lies before routing.
Neither database entered the flow or the sign-off.
