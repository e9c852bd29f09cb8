RTL freeze
==========

The RTL is frozen at commit 3338deb. From there on, a change to ``rtl/``
needs a reason from a report, a review or a failing test, given in its
commit and in the run record that it answers.

The last two changes before the freeze came from the top's layout runs.

- a1d0475 gave the top a fifth core chain. The miss-request credit buffers
  had brought the top to 10,460 core flops, 2,615 in each of four chains,
  above the plan's limit of about 2,500 (``runs/top_route.rst``). The top
  now has five core chains of 2,092.
- 3338deb made the lane logic OR the slices' read data column by column
  from the west, as the floorplan's count of spine wires assumes, after the
  detailed routes on the 40 um spine failed where the read data meets the
  output assembly (``runs/top_spine.rst``). Its function is unchanged.

At the freeze the testbench's twelve runs pass in Verilator and in the
four-state simulator with the figures of the README, line and branch
coverage of the RTL is 100% and 99.7%, and CI runs the sign-off command's
bench, coverage and mutant checks on every landing. The slice's whole
sign-off passed on the layout that this RTL rebuilds unchanged
(slice-signoff-4), and the top's equivalence and RTL comparisons passed on
the layout of top-eco-4.
