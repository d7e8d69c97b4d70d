# Protocol model check and reference model (make model, outside CI)

MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_THREADS ?= 4
MODEL_LIMIT ?= 300

# Each run is the message model with some constants changed.
model_set = -e 's/^  $(1): [^;]*;/  $(1): $(2);/'
model_sets = $(foreach pair,$(1),$(call model_set,$(word 1,$(subst =, ,$(pair))),$(word 2,$(subst =, ,$(pair)))))

MESSAGE_RUNS := replay reset standby width credit silent crossed crossed_loss \
  crossed_data

replay_CONSTANTS := CLASSES=1 CREDITS=2 SEQ_MOD=4 DUP_RANGE=2 SENDERS=1 \
  GRANTS=false RESETS=0 CHANNEL_DEPTH=1 REVERSE_DEPTH=1
reset_CONSTANTS := CLASSES=1 CREDITS=1 POOL=0 SEQ_MOD=4 DUP_RANGE=2 SENDERS=1 \
  GRANTS=false RESETS=1 CHANNEL_DEPTH=1 REVERSE_DEPTH=1
standby_CONSTANTS := CLASSES=1 CREDITS=1 POOL=0 SEQ_MOD=4 DUP_RANGE=2 SENDERS=1 \
  RESETS=0 HALF=false QUARTER=false MIN_HALF=false START_RUNNING=true \
  GRANT_ENDS=1 \
  CHANNEL_DEPTH=1 REVERSE_DEPTH=1
width_CONSTANTS := CLASSES=1 CREDITS=1 POOL=0 SEQ_MOD=4 DUP_RANGE=2 SENDERS=0 \
  RESETS=0 QUARTER=false START_RUNNING=true COUNT_REFRESH=false CORRUPT=false \
  REPEAT_CHECK=true ANSWERED_CHECK=true
credit_CONSTANTS := CLASSES=2 CREDITS=3 POOL=1 RESERVE=1 COUNT_MOD=3 SEQ_MOD=4 \
  DUP_RANGE=2 SENDERS=1 GRANTS=false RESETS=0 CHANNEL_DEPTH=1 REVERSE_DEPTH=1 \
  START_RUNNING=true STUCK=true
silent_CONSTANTS := CLASSES=1 CREDITS=1 POOL=0 SEQ_MOD=4 DUP_RANGE=2 SENDERS=1 \
  RESETS=1 WIDTH_RETRIES=2 GIVE_UPS=1 QUARTER=false HALF=false MIN_HALF=false \
  START_RUNNING=true GRANT_ENDS=1 CORRUPT=false CHANNEL_DEPTH=1 REVERSE_DEPTH=1
crossed_CONSTANTS := CLASSES=1 CREDITS=1 POOL=0 SEQ_MOD=4 DUP_RANGE=2 SENDERS=0 \
  RESETS=0 WIDTH_RETRIES=1 GIVE_UPS=1 GIVE_UP_CHECK=true QUARTER=false HALF=false \
  MIN_HALF=false START_RUNNING=true COUNT_REFRESH=false CORRUPT=false LOSE=false \
  CHANNEL_DEPTH=1 REVERSE_DEPTH=1 REPEAT_CHECK=true ANSWERED_CHECK=true
crossed_loss_CONSTANTS := $(crossed_CONSTANTS) LOSE=true GIVE_UP_CHECK=false
crossed_data_CONSTANTS := CLASSES=1 CREDITS=1 POOL=0 SEQ_MOD=4 DUP_RANGE=2 SENDERS=1 \
  RESETS=0 HALF=false QUARTER=false MIN_HALF=false START_RUNNING=true \
  COUNT_REFRESH=false CORRUPT=false LOSE=false CHANNEL_DEPTH=1 REVERSE_DEPTH=1 \
  REPEAT_CHECK=true ANSWERED_CHECK=true

# The crossed run under loss, which failed until the far end's tag was
# forgotten on an answer. With MODEL_SET=FORGET_ON_ANSWER=false and a
# MODEL_OUT of its own it fails again.
OPEN_RUNS := crossed_loss

# MODEL_SET changes constants in every run, for example a decision set to
# false. Give such a build its own MODEL_OUT.
MODEL_SET ?=

MODEL_LOGS := $(foreach run,$(MESSAGE_RUNS),$(MODEL_OUT)/messages_$(run).log) \
  $(MODEL_OUT)/tx_pipeline.log

.PHONY: model model-rumur model-open
model: model-rumur $(MODEL_LOGS)
	python3 model/rll_ref.py --self-test
	python3 model/rll_ref.py --vectors $(MODEL_OUT)/crc16_vectors.txt
	cmp $(MODEL_OUT)/crc16_vectors.txt tests/cases/crc16_vectors.txt
	grep -h -A2 "State Space Explored" $(MODEL_LOGS)

model-open: model-rumur $(foreach run,$(OPEN_RUNS),$(MODEL_OUT)/messages_$(run).log)

model-rumur:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)

$(MODEL_OUT)/messages_%.m: $(MODEL_SRC)/rll_link_messages.m model/model.mk
	mkdir -p $(MODEL_OUT)
	sed $(call model_sets,$($*_CONSTANTS) $(MODEL_SET)) $< > $@

$(MODEL_OUT)/tx_pipeline.m: $(MODEL_SRC)/rll_tx_pipeline.m
	mkdir -p $(MODEL_OUT)
	cp $< $@

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m | model-rumur
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A run that passes the time limit fails, so that the model is cut down.
$(MODEL_OUT)/%.log: $(MODEL_OUT)/%.bin
	timeout $(MODEL_LIMIT) $< > $@.part 2>&1 || (tail -40 $@.part; exit 1)
	grep -q "No error found" $@.part
	mv $@.part $@
