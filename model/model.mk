# Protocol models, run outside CI: make model, make model-plan
MODEL_BUILD ?= build/model
MESSAGE_BREAKS := 1 2 3 4 5 6 7 8 9 10 11 12 13
PIPELINE_BREAKS := 1 2 3 4

.PHONY: model model-plan

model:
	model/run.sh model/ctb_message.m 0 pass $(MODEL_BUILD)
	model/run.sh model/ctb_pipeline.m 0 pass $(MODEL_BUILD)

# Each variant puts back one rule of the first plan and must fail
model-plan:
	@status=0; \
	for variant in $(MESSAGE_BREAKS); do \
	  model/run.sh model/ctb_message.m $$variant fail $(MODEL_BUILD) || status=1; \
	done; \
	for variant in $(PIPELINE_BREAKS); do \
	  model/run.sh model/ctb_pipeline.m $$variant fail $(MODEL_BUILD) || status=1; \
	done; \
	exit $$status
