# Clock tree options of laypnr's tree builder, which spends skew on setup unless -max_skew bounds it. At the
# quadrant that skew put the req_in_ capture registers 44 ps after the mean arrival that the port budgets
# count from, and their hold then failed at SS (run quad-final-7). The bound keeps the tree balanced.
set ::cts_options {-max_skew 40}
