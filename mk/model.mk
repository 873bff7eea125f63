MURPHI_MODELS := index_writeout index_lookup
MURPHI_DIR ?= build/murphi
MURPHI_THREADS ?= 4

# the finished write-out model rests in a loop, the cycle model idles in place
murphi_deadlock_index_writeout := stuck
murphi_deadlock_index_lookup := stuttering

.PHONY: model
model: $(foreach name,$(MURPHI_MODELS),$(MURPHI_DIR)/$(name).log)

$(MURPHI_DIR)/%.log: model/murphi/%.m mk/model.mk
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MURPHI_DIR)
	rumur --quiet --threads $(MURPHI_THREADS) --deadlock-detection $(murphi_deadlock_$*) --output $(MURPHI_DIR)/$*.c $<
	$(CC) -O2 -mcx16 -o $(MURPHI_DIR)/$* $(MURPHI_DIR)/$*.c -lpthread
	timeout 300 $(MURPHI_DIR)/$* > $@.part 2>&1 || { grep -v 'states explored' $@.part | tail -60; exit 1; }
	grep -q 'No error found' $@.part
	mv $@.part $@
	@grep 'rules fired in' $@
