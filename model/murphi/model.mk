# Model checks of the ordering rules and the tile's map pipeline, run outside CI

MODEL_BUILD ?= build/model
MODEL_CHECK = MODEL_BUILD=$(MODEL_BUILD) sh model/murphi/run.sh

.PHONY: model model-faults model-tools

# the model checker comes from Debian's package
model-tools:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

model: model-tools
	$(MODEL_CHECK) ppe_map map_base pass
	$(MODEL_CHECK) ppe_map map_base_two_buckets pass BUCKETS=2 KEYS_PER_BUCKET=1
	$(MODEL_CHECK) ppe_map map_final pass FINAL=true KEYS_PER_BUCKET=2
	$(MODEL_CHECK) ppe_order order_read_only pass
	$(MODEL_CHECK) ppe_order order_map_updates pass MAP_UPDATES=true HELD_SLOTS=4

# Each run plants one fault and passes only if the check reports the expected failure. One thread
# keeps the search breadth first, so the first error and its trace are the same on every run.
model-faults: MODEL_CHECK = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=1 sh model/murphi/run.sh
model-faults: model-tools
	$(MODEL_CHECK) ppe_map map_fault_distance3 "no two valid ways" FAULT=1
	$(MODEL_CHECK) ppe_map map_fault_oldest_wins "no two valid ways" FAULT=2
	$(MODEL_CHECK) ppe_map map_fault_bucket "old value differs" FAULT=3 BUCKETS=2 KEYS_PER_BUCKET=1
	$(MODEL_CHECK) ppe_map map_fault_late_valid "result status differs" FAULT=4
	$(MODEL_CHECK) ppe_map map_fault_no_loop "old value" FAULT=5 FINAL=true KEYS_PER_BUCKET=2
	$(MODEL_CHECK) ppe_map map_fault_lost_overwrite "drained map equals" FAULT=6
	$(MODEL_CHECK) ppe_order order_fault_link_race "a link points to an older entry" FAULT=1
	$(MODEL_CHECK) ppe_order order_fault_link_race_drain "liveness property" FAULT=1 CHECK_LINKS=false ENTRIES=2
	$(MODEL_CHECK) ppe_order order_fault_link_end "out of arrival order" FAULT=2
	$(MODEL_CHECK) ppe_order order_fault_idle_passes "lost its verdict" FAULT=3
	$(MODEL_CHECK) ppe_order order_fault_no_reservation "passed without bound" FAULT=4
	$(MODEL_CHECK) ppe_order order_fault_first_refused "passed without bound" FAULT=5
	$(MODEL_CHECK) ppe_order order_fault_register_priority "register access is granted before" FAULT=6
	$(MODEL_CHECK) ppe_order order_fault_split_host_write "half of an entry" FAULT=7
	$(MODEL_CHECK) ppe_order order_fault_no_held_buffer "one packet in flight" FAULT=8 MAP_UPDATES=true HELD_SLOTS=4
	$(MODEL_CHECK) ppe_order order_fault_lost_index "exactly one context" FAULT=9
