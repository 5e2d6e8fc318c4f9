# Clock tree: the tree is repaired by flow/cts.tcl, after the SDC is read
# again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RDN_ROOT)/flow/cts.tcl
export PRE_CTS_TCL = $(RDN_ROOT)/flow/pre_cts.tcl

# The tree builder's latency balancing put 72 delay buffers ahead of the
# clock gates and clocked the register file 6 ns after its neighbours
# (hold -8.9 ns after repair), so it is off. The gated branches are
# balanced by flow/balance.tcl instead, before timing repair.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay

# Hold is repaired with 0.1 ns from the tree on. The post-route ECO's hold
# round repairs again on sign-off's extraction at the fast corner, which
# covers the few scan-input paths that the placement estimate leaves short.
# With 0.2 ns the tree stage of run r52's database inserted 2,353 hold
# buffers (1.31 mW at the workload, estimate) and with 0.1 ns 523. Run
# r52's revision B missed the power goal by 59 uW, and its revision A held
# those buffers.
export HOLD_SLACK_MARGIN = 0.1
