Timing audit time
=================

Release 1.0 (commit 23bfb75) was rebuilt from a clean clone of daebdfa on another machine of the
project's kind (15 cores, 48 GiB) with ``make signoff SIGNOFF_ARGS=--release``. The layout and every
figure of the record and of ``make reports`` came out equal to signoff-9's, and every own step but
``signoff-run`` passed. The sign-off command stopped its func SS timing audit at the time-out::

  ERROR sdc          0 of 1 items passed, 4348 s
          error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
  ERROR exceptions   (the same)
  ERROR constrained  (the same)
  ERROR clocks       (the same)
  FAIL  record       15 of 16 items passed
          fail measured: 4 recorded figures were not measured: excepted_endpoints, exceptions, max_delays_ns, timed_endpoints

Its table then held the whole first census and 343 of the 1,609 ports of the second. In signoff-9
the same audit had taken 45.7 minutes (func) and 39.7 (shift) of their 60, so the release passed or
failed with the load of the machine.

What the audit spends
---------------------

The audit runs on one thread in each mode at SS. It reads the layout and the parasitics, sources the
constraints with the path exceptions held back, and then takes a census of what is timed twice,
before and after it applies the exceptions: for each pair of the ten clocks, all endpoints between
them, and for each port a search from or to it. A search from an input visits every timed endpoint
(51,689 in the audit's final table: 24,925 D pins, 23,959 scan inputs, 813 ports, 309 clock gate
enables and the SRAM pins), so it costs nearly the same for every input, however small its fan-out. A search to an
output costs a fraction of a millisecond.

We timed the phases twice. The audit's script as the command wrote it for signoff-9 was run again in
a scratch folder with a clock reading between its phases (audit-1, the release constraints, and
audit-2, the constraints of this change, with other work on the machine during audit-2). In
signoff-10 the command's own table was sampled every 5 seconds, and the first and last time that each
kind of row appeared give its phases. Times in seconds, func at SS:

==================================================  ========  ========  ==========
phase                                                audit-1   audit-2  signoff-10
==================================================  ========  ========  ==========
read, constraints and the first tables                   192       230         204
census before: clock pairs                               141       168         171
census before: 897 inputs and 853 outputs                862       980       1,020
what each exception covers                                64        47          30
census after: clock pairs                                218       262         206
census after: 897 inputs and 853 outputs               1,337     1,176       1,095
registers at the ports                                    15        12          10
whole audit                                            2,830     2,874       2,768
==================================================  ========  ========  ==========

The two port censuses are four fifths of the audit. Each input costs 0.96 s before the exceptions
and 1.49 s after them in audit-1, and the outputs 0.3 ms.

Cause
-----

The census is the sign-off command's own, and its time grows with the inputs times the endpoints,
which are the design's: the specification's CHI and lane ports and a fully scanned core. Two parts
of it are the project's.

* The crossing bounds. The constraints set the lane FIFO bounds with one command for each lane and
  direction, and the timer held ten clock-to-clock max-delay exceptions (it merges the hold false
  paths itself). Every path that core_clk launches carried five of them, and every search after the
  exceptions paid for the states: the second census cost 1.55 times the first in audit-1. One
  command each way for the four lanes, in both modes, leaves the timer four such exceptions with the
  same bounds on the same paths, and the second census costs 1.20 times the first in audit-2 and
  1.07 times in signoff-10, about a quarter less than before. A sample of 40 inputs, searched in
  five sessions side by side on the release layout (audit-3), gave the same order: 1.29 s an input
  after the exceptions with the release constraints, 1.21 s with one command each way, and 1.00 s
  with no clock-to-clock exception at all, against 0.88 to 0.91 s before the exceptions in every
  session.
* The common period. core_clk's period is written as 1066.67 ps, which has no common multiple with
  the receive clocks' 1000 ps or reg_clk's 10 ns within the timer's search, so the audit's log holds
  over a thousand warnings (STA-1010). The exact period, 8 ns over 7.5 cycles, has one (32 ns and
  160 ns). In audit-3 it changed nothing measurable (1.37 s an input after the exceptions, within
  the spread of the sessions), and it moves the layout: with it, synthesis gave the same netlist, but
  placement and every later stage differed from 1.0's. Release 1.0.1 keeps 1.0's layout, so the
  period stays as it was, and the warnings stay in the log.

The merged bounds change no figure: synthesis, every stage database and the final DEF are
byte-identical to 1.0's, and signoff-10 (``--only slack,clocks,electrical,sdc,constrained,exceptions
--record``) wrote the record's figures with the values that signoff-9 had written (25 exceptions,
10,642 excepted endpoints, 16.1333 ns of max delays, 101,347 timed endpoints), so
``runs/signoff.csv`` did not change.

Time-outs
---------

The fix takes about a tenth off the audit, which still needs three quarters of its time-out here.
From the state of the stopped audit on the other machine, that machine needed about twice our time
up to that point, which points to about 100 minutes for the whole audit there. The sign-off
configuration sets ``patience = 4``, with the measured times in its comment, so that every time-out
is four times the command's own and the audit finishes within half of it even there.

=====================================  ========================  ===========================
run                                    func SS audit             shift SS audit
=====================================  ========================  ===========================
signoff-9 (release 1.0, 23bfb75)       45.7 minutes of 60        39.7 minutes of 60
signoff-10 (25c1c8a)                   46.1 minutes of 240       43.5 minutes of 240
signoff-11 (release 1.0.1, 5912c27)   45.9 minutes of 240       45.2 minutes of 240
=====================================  ========================  ===========================

signoff-10 ran with other layout work on the machine, and signoff-11 beside it too, so their
minutes are not a clean measure of the fix; the phase ratios above are.

What was not done: the audit was not timed on the other machine, and the 100 minutes there are a
projection from its stopped table. The census itself was not changed, since it is the command's.

signoff-11: release run on 5912c27
----------------------------------

``make signoff SIGNOFF_ARGS=--release`` from a clean clone of 5912c27 with an empty HOME, started at
06:22 and ended at 07:32 (70 minutes): layout 3 minutes, the sign-off command 55 minutes (06:25 to 07:21),
of which the timing audits took 45.9 (func) and 45.2 (shift), the project's own steps the rest. The
final DEF is byte-identical to signoff-9's. The sign-off command's verdict::

  PASS  placement, size, design, structure, grid, crossings, equiv, bench, coverage, lvs, parasitics,
        electrical, corners, slack, macros, rtl, power, routing, ir, gatesim, drc, mutants, clocks,
        constrained, exceptions, sdc, goals, record
  PASS  clocks       28 of 28 items passed, 3311 s
  PASS  sdc          25 of 25 items passed, 3312 s
  PASS  record       20 of 20 items passed, 0 s
  N/A   lock         there is no ../shared/lock, so nothing was compared
  SIGNOFF PASS rushlight_ctb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every figure equals signoff-9's (setup +40.1 ps, hold +6.9 ps, 101.99 mW, die 40,974 um2). The clone
stood outside the folder that holds the specification's lock, so the lock check had nothing to
compare in this run; ``signoff run signoff/rushlight_ctb.toml --only lock`` on the same commit in the
project's own folder passed (3 of 3 items). The project's own steps of the same run::

  signoff-run: pass            reports: pass (SS and FF tables, every row)
  scan-sim: pass               (40 chains, 23,959 scan flops, 2,801 shifts)
  reset-check: pass            handoff: pass                check-handoff-cases: pass
  check-pins: pass             check-pins-cases: pass       check-cases: pass
  check-assertions: pass       check-cases-layout: pass
