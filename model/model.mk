# protocol models, run outside CI

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_BUILD ?= build/model
MODELS := quad_lifecycle pixel_pipeline

.PHONY: model model-fault
.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c) $(MODELS:%=$(MODEL_BUILD)/%.verifier)

model: $(MODELS:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(@D)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	$< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep 'rules fired in' $(MODEL_BUILD)/$*.log | tee $@

# each broken variant changes one constant of a model and must fail with the
# given message, which shows that the check behind it can fail
# arguments: variant name, model, sed edit, expected message
define model_fault
	@mkdir -p $(MODEL_BUILD)/fault
	sed -e '$(3)' model/$(2).m > $(MODEL_BUILD)/fault/$(1).m
	! cmp -s model/$(2).m $(MODEL_BUILD)/fault/$(1).m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/fault/$(1).c $(MODEL_BUILD)/fault/$(1).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/fault/$(1).verifier $(MODEL_BUILD)/fault/$(1).c -lpthread
	! $(MODEL_BUILD)/fault/$(1).verifier > $(MODEL_BUILD)/fault/$(1).log 2>&1
	grep -q '$(4)' $(MODEL_BUILD)/fault/$(1).log
	@echo '$(1): failed as expected ($(4))'
endef

model-fault:
	$(call model_fault,export_unordered,quad_lifecycle,s/^  EXPORT_RULE : 0;/  EXPORT_RULE : 2;/,quad exported out of arrival order)
	$(call model_fault,export_held,quad_lifecycle,s/^  EXPORT_RULE : 0;/  EXPORT_RULE : 1;/,deadlock)
	$(call model_fault,stray_result,quad_lifecycle,s/^  STRAY : false;/  STRAY : true;/,result taken by a quad that did not issue it)
	$(call model_fault,no_override,pixel_pipeline,s/^  OVERRIDE : true;/  OVERRIDE : false;/,write-back queue holds)
	$(call model_fault,credit_at_buffer,pixel_pipeline,s/^  CREDIT_AT_ISSUE : true;/  CREDIT_AT_ISSUE : false;/,request lost)
