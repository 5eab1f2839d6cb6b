mutants-1: the RTL read two ways
================================

The sign-off's mutant check runs every bench run first with no mutant on,
on the RTL as its own reader takes it. On the RTL of commit f741ec0 the
workload run failed there, although it passed in the simulator:

::

    run test=workload of tsr_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL: 24 errors, after: ERROR 124997.859 ns [reports]
    report 11 is 82e46037, expected 82e46039

Each unit was swapped in turn for its other reading inside the bench. Only
the jammer pick failed, in 17,315 of 20,000 random score sets, all in the
second pick. The write ``candidate[{row, 3'b000} +: 8] <= row_candidate``
was read as a select at a negative offset, which reads as zero for every row
but the first. The wrong second jammer bin changed the notch and so the SINR
and metrics of windows 11 and 35.

The row is now written through eight constant slices. With the same bench,
the mutant check caught 27 of 30 mutants (bar 26) and 16 of 20 in control
logic (bar 14), and 12 runs from 40 random start states and from all ones
passed on the RTL, and 24 of 24 gate simulations on the netlists.
