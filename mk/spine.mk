# Spine track plan of the top, before placement

TRACK_DIR ?= $(BUILD_DIR)/checks/spine_tracks
TRACK_DB ?= $(TOP_RESULTS)/2_floorplan.odb
TRACK_LIMIT ?= 80
TRACK_SCRIPT ?= $(PROJECT_DIR)/scripts/check_spine_tracks.tcl
TRACK_VARS = TRACK_DB=$(abspath $(TRACK_DB)) TRACK_LIMIT=$(TRACK_LIMIT) TRACK_STEP=100 TRACK_ROUNDS=60 \
  TRACK_PINS=$(PROJECT_DIR)/flow/stewartia_pcl/pins.tcl

.PHONY: check-spine-tracks check-spine-tracks-bad

# Count the nets that the data flow plans across each cut of the spine against its tracks
check-spine-tracks:
	@mkdir -p $(TRACK_DIR)
	$(TOP_MAKE) run WORK_HOME=$(TRACK_DIR) BUILD_ROOT=$(TRACK_DIR) RUN_LOG_NAME_STEM=check_spine_tracks \
	  RUN_SCRIPT=$(TRACK_SCRIPT) $(TRACK_VARS) TRACK_TABLE=$(TRACK_DIR)/cuts.txt

# Show the check failing on a floorplan with a counter memory under the west crossbar
check-spine-tracks-bad:
	$(MAKE) --no-print-directory -C tests/cases/spine_counter_under_crossbar check TOP_MAKE='$(TOP_MAKE)' \
	  TRACK_VARS='$(TRACK_VARS)' TRACK_DIR=$(abspath $(TRACK_DIR))/bad PROJECT_DIR=$(PROJECT_DIR)
