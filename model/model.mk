# protocol models, run outside CI: make model

MODEL_BUILD ?= build/model
MODEL_CHECK = MODEL_BUILD=$(MODEL_BUILD) model/check.sh

.PHONY: model model-migration model-pipeline

model: model-migration model-pipeline

model-migration:
	$(MODEL_CHECK) migration model/migration.m pass
	$(MODEL_CHECK) migration_drain_level model/migration.m "copy reads the source while a request to it is outstanding" DRAIN_EPOCH=false
	$(MODEL_CHECK) migration_no_dependency model/migration.m "copy reads a page before its own copy was written" DEPENDENT_MOVES=false
	$(MODEL_CHECK) migration_fill_in_pipe model/migration.m "request overtakes an older request to the same page" FILL_AFTER_PIPE=false
	$(MODEL_CHECK) migration_late_change model/migration.m "cache agrees with the owner" FILL_FLAG=false FILL_BEFORE_COMMIT=true
	$(MODEL_CHECK) migration_late_change_eco model/migration.m pass FILL_FLAG=false FILL_BEFORE_COMMIT=true ECO_DROP=true
	$(MODEL_CHECK) migration_stale_fill model/migration.m "cache agrees with the owner" FILL_FLAG=false ECO_DROP=true

# the frozen port keeps the late change, so its own run must show it
model-pipeline:
	$(MODEL_CHECK) pipeline model/pipeline.m "a page occupies two ways"
	$(MODEL_CHECK) pipeline_eco model/pipeline.m pass ECO_DROP=true
	$(MODEL_CHECK) pipeline_flag_new_miss model/pipeline.m pass FLAG_NEW_MISS=true
	$(MODEL_CHECK) pipeline_epoch_at_r5 model/pipeline.m "drain reported while an older request can still leave" ECO_DROP=true EPOCH_AT_R0=false
	$(MODEL_CHECK) pipeline_close_misses model/pipeline.m "a page occupies two ways" ECO_DROP=true ONE_MISS_PER_PAGE=false
