# ----------------------------------------------------------------------
# layout.mk
# Place-and-route program for the layout stages
# ----------------------------------------------------------------------

# laypnr runs the stock flow in place of openroad, with the same commands
# and variables. Its .odb files cannot be read by openroad, so pictures and
# checks in openroad read DEF.
export OPENROAD_EXE = /usr/local/bin/laypnr

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# laypnr's tree builder bounds skew only under -max_skew, and otherwise
# takes a tenth of the period. Its leaves aim at a slew from the
# libraries unless -max_slew gives CLOCK_LEAF_SLEW, and take the cells of
# CTS_LEAF_BUF_LIST (-sink_clustering_buffer) where that is set. Sink
# clusters are filled up to CTS_CLUSTER_SIZE sinks and CTS_CLUSTER_DIAMETER
# microns, and the buffers above the leaves and at the root are taken from
# CTS_TREE_BUF_LIST and CTS_ROOT_BUF_LIST, where these are set. CTS_ARGS
# replaces the stock flow's tree arguments, so the buffer list is given
# again. This file is read again by the layout settings, where
# CTS_BUF_LIST is set.
ifdef CTS_BUF_LIST
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -max_skew $(CLOCK_TREE_SKEW) \
                  $(if $(CLOCK_LEAF_SLEW),-max_slew $(CLOCK_LEAF_SLEW)) \
                  $(if $(CTS_LEAF_BUF_LIST),-sink_clustering_buffer {$(CTS_LEAF_BUF_LIST)}) \
                  $(if $(CTS_CLUSTER_SIZE),-sink_clustering_size $(CTS_CLUSTER_SIZE)) \
                  $(if $(CTS_CLUSTER_DIAMETER),-sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER)) \
                  $(if $(CTS_TREE_BUF_LIST),-tree_buf {$(CTS_TREE_BUF_LIST)}) \
                  $(if $(CTS_ROOT_BUF_LIST),-root_buf {$(CTS_ROOT_BUF_LIST)})
endif
