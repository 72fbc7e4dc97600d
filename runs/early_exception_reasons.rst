Sign-off early run: reasons on the case analysis
================================================

The first early sign-off run on the placed DEF (run early-1) passed placement (taps), the constraints'
limits and the check that every endpoint is constrained, and failed the exceptions::

  FAIL  exceptions   2 of 3 items passed
        fail reasons: 2 of 26 exceptions have no reason (a comment of three words or more right above
        or after it, or -comment): set_case_analysis at constraints/rushlight_ctb_func.sdc:33,
        set_case_analysis at constraints/rushlight_ctb_func.sdc:34

The two ``set_case_analysis`` lines of the functional mode stood under a two-word label. They now stand
under a comment that gives the reason (scan shift and the reset bypass are off). Run early-2 passed all
four checks that an early run makes, in 8.3 minutes on 4 cores::

  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
        note: timed by set_max_delay alone, with no port budget: core_rst_n, link_rst_n, reg_rst_n
  PASS  sdc          25 of 25 items passed
  SIGNOFF PARTIAL rushlight_ctb (not signed off): 4 passed

=======  ==========  ===========  ===========  ====
run      placement   exceptions   constrained  sdc
=======  ==========  ===========  ===========  ====
early-1  PASS        FAIL (2)     PASS         PASS
early-2  PASS        PASS         PASS         PASS
early-3  PASS        PASS         PASS         PASS
=======  ==========  ===========  ===========  ====

Run early-3 checked the constraints after they were changed to ask for each clock's mean arrival once
(six calls in place of about forty), on the placement of run place-4. It took 10 minutes on 4 cores while
the machine was shared, against 8.3 for early-2.

Both runs read a design description (``design.json``) written for the run outside the repository,
because the project has none yet, and skipped the lock comparison for the same reason. The crossing
entries of the configuration are not judged by an early run.
