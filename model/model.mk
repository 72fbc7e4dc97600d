# Protocol models, run outside CI: make model, make model-plan, make model-lane-reset
MODEL_BUILD ?= build/model
MESSAGE_BREAKS := 1 2 3 4 5 6 7 8 9 10 11 12 13
PIPELINE_BREAKS := 1 2 3 4
LANE_RESET_MODEL := eco/lane_restart/lane_reset.m
LANE_RESET_BREAKS := 1 2 3 5 7 8 9
# The model checker and the C compiler that builds its checkers, with the Debian package of the first
MODEL_PREREQUISITES := cc rumur=rumur

.PHONY: model model-plan model-lane-reset

# The lane reset model runs at every clock ratio (BREAK 0) and at the design's ratio (BREAK 6)
model:
	@scripts/prerequisites.sh $(MODEL_PREREQUISITES)
	model/run.sh model/ctb_message.m 0 pass $(MODEL_BUILD)
	model/run.sh model/ctb_pipeline.m 0 pass $(MODEL_BUILD)
	@status=0; \
	model/run.sh $(LANE_RESET_MODEL) 0 pass $(MODEL_BUILD) || status=1; \
	model/run.sh $(LANE_RESET_MODEL) 6 pass $(MODEL_BUILD) || status=1; \
	exit $$status

# Each variant puts back one rule of the first plan and must fail
model-plan:
	@scripts/prerequisites.sh $(MODEL_PREREQUISITES)
	@status=0; \
	for variant in $(MESSAGE_BREAKS); do \
	  model/run.sh model/ctb_message.m $$variant fail $(MODEL_BUILD) || status=1; \
	done; \
	for variant in $(PIPELINE_BREAKS); do \
	  model/run.sh model/ctb_pipeline.m $$variant fail $(MODEL_BUILD) || status=1; \
	done; \
	exit $$status

# Each variant takes out one part of the lane reset handshake and must fail
model-lane-reset:
	@scripts/prerequisites.sh $(MODEL_PREREQUISITES)
	@status=0; \
	for variant in $(LANE_RESET_BREAKS); do \
	  model/run.sh $(LANE_RESET_MODEL) $$variant fail $(MODEL_BUILD) || status=1; \
	done; \
	exit $$status
