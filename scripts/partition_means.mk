.PHONY: partition-means partition-means-fails
PARTITION_MEAN_LIMIT ?= 5

# register clock means of the partitions against the top's, flat, at SS and FF
# $(call partition_means,corner,log[,extra constraints])
partition_means = CORNER=$(1) MODE=func SDC_FILE=$(CHECK_TOP_SDC).func.sdc PORT_NETLIST=$(CHECK_PORT_LAYOUT)/final.v \
	PORT_SPEF=$(CHECK_PORT_LAYOUT)/final.spef TOP_NETLIST=$(CHECK_TOP_LAYOUT)/final.v \
	TOP_SPEF=$(CHECK_TOP_LAYOUT)/final.spef OFFSET_LIMIT=$(PARTITION_MEAN_LIMIT) $(if $(3),EXTRA_SDC=$(3)) $(check_env) \
	sta -no_splash -exit scripts/partition_means.tcl > $(2) 2>&1
partition-means: $(final_views)
	@mkdir -p $(CHECKS)
	@failed=0; for corner in slow fast; do \
		log=$(CHECKS)/partition_means_$$corner.log; \
		$(call partition_means,$$corner,$$log) || failed=1; \
		grep -E '^partition-means' $$log || true; \
		grep -E '^(PASS|FAIL) partition-means' $$log || { echo "FAIL partition-means func $$corner: no verdict, see $$log"; failed=1; }; \
	done; exit $$failed

# The wire from the top into u_port0's clock pin is given 20 ps in place of its extracted delay (under 1 ps),
# which moves that partition's registers about 20 ps late. The case runs at FF, and the check must fail on
# u_port0 alone.
late_partition_sdc = $(CHECKS)/late_partition.sdc
partition-means-fails: $(final_views)
	@mkdir -p $(CHECKS)
	printf '%s\n' \
		'set clock_driver [get_pins -of_objects [get_nets -of_objects [get_pins u_port0/core_clk]] -filter "direction == output"]' \
		'set_assigned_delay -net -from $$clock_driver -to [get_pins -of_objects [get_nets u_port0/core_clk]] 20' \
		> $(late_partition_sdc)
	if $(call partition_means,fast,$(CHECKS)/partition_means_fails.log,$(late_partition_sdc)); then \
		echo "the partition mean check passed u_port0 with its clock 20 ps late"; exit 1; fi
	grep -E '^FAIL partition-means func fast: u_port0 at \+[0-9.]+ ps, over the $(PARTITION_MEAN_LIMIT) ps limit$$' \
		$(CHECKS)/partition_means_fails.log
