# ----------------------------------------------------------------------
# model.mk  Murphi models of the queue protocol, checked by rumur
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

BUILD         ?= build
MODEL_BUILD   ?= $(BUILD)/model
MODEL_THREADS ?= 2
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  ?= -std=c11 -O2 -mcx16
MODEL_TIMEOUT ?= 300

MODEL_RUMUR_messages     := --deadlock-detection stuck
MODEL_RUMUR_llm_pipeline := --deadlock-detection off

# Each line switches one design choice off. The check passes only when
# the model then fails with the given message. The reserve checks need
# banks of four cells, because two-cell banks admit too little to fail.
MODEL_BROKEN := \
  messages:FIX_SOP_REQUEST:deadlock:small \
  messages:FIX_FRAME_CLOSE:packets.interleaved:small \
  messages:FIX_INBUF_FLUSH:frame.starts.without:small \
  llm_pipeline:FIX_FORWARD:not.the.queue.head:small \
  llm_pipeline:FIX_WRITE_BUFFER:link.word.read.and.written:small \
  llm_pipeline:FIX_BANK_VS_R1:bank.read.and.write.on.one.edge:small \
  llm_pipeline:FIX_SAMPLE_MAX:write.finds.no.bank:large \
  llm_pipeline:RESERVE_CELLS:write.finds.no.bank:large

MODEL_SIZE_small := -e ''
MODEL_SIZE_large := \
  -e 's/^\(  BANK_CELLS *: *\)2;/\14;/' \
  -e 's/^\(  CELLS *: *\)4;/\18;/' \
  -e 's/^\(  LINK_WORDS *: *\)1;/\12;/' \
  -e 's/^\(  RESERVE_CELLS *: *\)2;/\14;/' \
  -e 's/^\(  MAX_PACKET *: *\)3;/\14;/'

MODEL_NAMES := messages llm_pipeline

model_field = $(word $(2),$(subst :, ,$(1)))
model_broken_target = $(MODEL_BUILD)/broken/$(call model_field,$(1),1)-$(call model_field,$(1),2).fail

.PHONY: model model-clean

model: $(foreach m,$(MODEL_NAMES),$(MODEL_BUILD)/$(m).pass) \
       $(foreach b,$(MODEL_BROKEN),$(call model_broken_target,$(b)))

# ----------------------------------------------------------------------
# Models as written
# ----------------------------------------------------------------------

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(@D)
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off $(MODEL_RUMUR_$*) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run passes only on exit 0 with the verifier's own summary line.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@rm -f $@
	timeout $(MODEL_TIMEOUT) $(abspath $<) > $(MODEL_BUILD)/$*.log 2>&1
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep "states, " $(MODEL_BUILD)/$*.log | tee $@

# ----------------------------------------------------------------------
# Models with one choice switched off
# ----------------------------------------------------------------------

define model_broken
$(MODEL_BUILD)/broken/$(1)-$(2).m: model/$(1).m
	@mkdir -p $$(@D)
	grep -q "^  $(2) *: " $$<
	sed $$(MODEL_SIZE_$(4)) $$< | sed -e 's/^\(  $(2) *: *\)true;/\1false;/' -e 's/^\(  $(2) *: *\)[0-9][0-9]*;/\10;/' > $$@
	grep -q "^  $(2) *: *\(false\|0\);" $$@

$(MODEL_BUILD)/broken/$(1)-$(2).c: $(MODEL_BUILD)/broken/$(1)-$(2).m
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off $(MODEL_RUMUR_$(1)) --output $$@ $$<

$(MODEL_BUILD)/broken/$(1)-$(2).bin: $(MODEL_BUILD)/broken/$(1)-$(2).c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $$< -lpthread

$(MODEL_BUILD)/broken/$(1)-$(2).fail: $(MODEL_BUILD)/broken/$(1)-$(2).bin
	@rm -f $$@
	! timeout $(MODEL_TIMEOUT) $$(abspath $$<) > $(MODEL_BUILD)/broken/$(1)-$(2).log 2>&1
	grep -q -i "$(3)" $(MODEL_BUILD)/broken/$(1)-$(2).log
	grep -i -m 1 "$(3)" $(MODEL_BUILD)/broken/$(1)-$(2).log | tee $$@
endef

$(foreach b,$(MODEL_BROKEN),$(eval $(call model_broken,$(call model_field,$(b),1),$(call model_field,$(b),2),$(call model_field,$(b),3),$(call model_field,$(b),4))))

model-clean:
	rm -rf $(MODEL_BUILD)
