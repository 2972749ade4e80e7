ifeq ($(GRADE),1100)
# The grade top's unread pass1_data ports: one buffer each, driving only the
# density partition's pin, which reaches no cell inside (the item that the
# sign-off command can't judge; see signoff/pending).
UNREAD_DIR = $(BUILD)/checks/unread_ports
UNREAD_BAD_DIR = $(BUILD)/checks/unread_ports_bad

# $(call unread_check,top DEF,partition DEF,report): exits as the report does
unread_check = $(PYTHON_EXE) -B checks/unread_ports/check.py --top-def $(1) --partition-def $(2) \
  --partition-config signoff/lec_density_1100.toml --lef $(CELL_LEFS) $(MACRO_LEFS) $(PARTITION_LEFS) \
  --report $(3)

.PHONY: check-unread-ports check-unread-ports-bad
check-unread-ports:
	@$(call unread_check,$(BUILD)/lec_top/final.def,$(BUILD)/lec_density/final.def,$(UNREAD_DIR)/lec_top.txt)

# A buffer that also drives a cell at the top, a pin that reaches a cell in
# the partition and a missing DEF must each fail.
check-unread-ports-bad:
	@rm -rf $(UNREAD_BAD_DIR) && mkdir -p $(UNREAD_BAD_DIR)
	$(PYTHON_EXE) -B checks/unread_ports/spoil.py --def $(BUILD)/lec_top/final.def \
	  --partition-master lec_density --out $(UNREAD_BAD_DIR)/top.def
	$(PYTHON_EXE) -B checks/unread_ports/spoil.py --def $(BUILD)/lec_density/final.def \
	  --out $(UNREAD_BAD_DIR)/partition.def
	@for case in top partition missing; do \
	  top=$(BUILD)/lec_top/final.def; part=$(BUILD)/lec_density/final.def; \
	  [ $$case = top ] && top=$(UNREAD_BAD_DIR)/top.def; \
	  [ $$case = partition ] && part=$(UNREAD_BAD_DIR)/partition.def; \
	  [ $$case = missing ] && top=$(UNREAD_BAD_DIR)/missing.def; \
	  if $(call unread_check,$$top,$$part,$(UNREAD_BAD_DIR)/$$case.txt) > $(UNREAD_BAD_DIR)/$$case.log 2>&1; then \
	    echo "check-unread-ports-bad: the $$case case passed"; exit 1; fi; \
	  $(PYTHON_EXE) -B checks/unread_ports/spoil.py --expect $$case $(UNREAD_BAD_DIR)/$$case.txt || exit 1; \
	done
	@grep -h '^FAIL' $(UNREAD_BAD_DIR)/top.txt $(UNREAD_BAD_DIR)/partition.txt $(UNREAD_BAD_DIR)/missing.txt \
	  | sed 's/^/check-unread-ports-bad: /'
endif
