r08: gate-level runs and mutant survivors
=========================================

r07 left two checks failing. This run followed the fixes for both, on the same layout (the RTL change was an assertion's reset guard, which synthesis does not see, so the netlist, the layout and every timing figure are those of r07).

The gate-level failure of ``swap`` was in the bench. One of its loads fell in the grid cell at row 2, column 4, whose row 2 corners the run never wrote. The RTL simulation starts the memory models at zero, which matched the reference's zero, while sign-off's gate-level runs start them random or at ones::

   ERROR 35354000 edge 4843 [swap] pa_out_data 05c6ba88, expected ea1fc31d

The grid banks have no reset, so hardware would show the same dependence. The run now fills rows 2 to 6, and all twelve runs pass on the RTL from zero, from all ones and from random state, and on both netlists.

Two of the seven mutant survivors of r07 were reached by new checks: the test-mode reset path (the bench never set ``test_mode`` before) and the release edge of the APB reset synchronizer, now held to its exact ``apb_pclk`` edge. Each check was seen to fail on a copy of the RTL with the same fault. The other five could not be shown at the ports by any sequence the interface allows, and stand in ``signoff/pending``.

======================  ==========  ==========
Check                   r07         r08
======================  ==========  ==========
gatesim runs passing     22 of 24    24 of 24
mutants, general draw   23 of 30    25 of 30
mutants, control        18 of 20    18 of 20
verdict                 FAIL        FAIL
======================  ==========  ==========

Sign-off printed::

   FAIL  gatesim      24 of 26 items passed
         fail pending/synth/test=swap,seed=4: nothing fails under the pending row ...: remove the row
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 4 set aside)

Every gate-level run passed, and the two failing gatesim items were the pending rows of r07, which sign-off asks to remove once nothing fails under them. They are removed now. The whole run was not repeated after that, so a verdict of SIGNOFF OPEN, with the mutant bar as its one open item, is expected but not yet seen.
