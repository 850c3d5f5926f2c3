HANDOFF_DIR ?= build/handoff
HANDOFF_BAD_DIR = $(HANDOFF_DIR).bad
HANDOFF_LEVELS = lookup_partition cachalot_eir
HANDOFF_CORNERS = slow fast typical
HANDOFF_TIME_LIMIT ?= 1800
HANDOFF_BUILD_lookup_partition = $(PARTITION_BUILD)
HANDOFF_BUILD_cachalot_eir = $(TOP_BUILD)
HANDOFF_ORFS_lookup_partition = $(PARTITION_ORFS)
HANDOFF_ORFS_cachalot_eir = $(TOP_ORFS)

.PHONY: handoff handoff-collect handoff-check handoff-check-bad

# FILES OF THE FOLDER
# Each word is a file of the folder and its source. The kit has one set of extraction rules, so the flow extracts
# each level once, and that SPEF goes out under the slow and the fast corner alike.
handoff_copies = $(1).gds:$(HANDOFF_BUILD_$(1))/final.gds $(1).lef:$(HANDOFF_BUILD_$(1))/views/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib:$(HANDOFF_BUILD_$(1))/views/$(1)_$(corner).lib) \
  $(foreach corner,slow fast,$(1)_$(corner).spef:$(HANDOFF_BUILD_$(1))/final.spef) \
  $(foreach mode,func shift,$(1).$(mode).sdc:constraints/$(1).$(mode).sdc) \
  ir_$(1).png:runs/ir_$(1).png ir_$(1)-shift.png:runs/ir_$(1)-shift.png
HANDOFF_COPIES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_copies,$(level)))
HANDOFF_FILES = $(foreach copy,$(HANDOFF_COPIES),$(firstword $(subst :, ,$(copy)))) \
  $(foreach level,$(HANDOFF_LEVELS),$(level).v $(level).pg.v) MANIFEST.txt

# HAND-OFF
handoff: partition-abstract top-views
	$(MAKE) --no-print-directory handoff-collect

# NETLISTS
# The netlist without supplies is written as the flow wrote final.v, so the two must be equal. The session's output
# goes to the level's ORFS log handoff_netlists.log.
define handoff_netlists
	$(HANDOFF_ORFS_$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/write_netlists.tcl RUN_LOG_NAME_STEM=handoff_netlists \
	  NETLIST_ODB=$(CURDIR)/$(HANDOFF_BUILD_$(1))/final.odb NETLIST_DIR=$(abspath $(HANDOFF_DIR)) > /dev/null
	cmp $(HANDOFF_DIR)/$(1).v $(HANDOFF_BUILD_$(1))/final.v \
	  || { echo "FAIL handoff: $(HANDOFF_BUILD_$(1))/final.v is not the netlist of final.odb"; exit 1; }
endef

# COLLECTION
# The views of each level are written by partition-abstract and top-views, and they must be newer than the level's
# final database. The manifest lists each file with its size and source.
handoff-collect:
	status=0; \
	for copy in $(HANDOFF_COPIES); do \
	  source=$${copy#*:}; \
	  if [ ! -s $$source ]; then \
	    echo "FAIL handoff: $$source is missing or empty"; status=1; \
	  elif [[ $$source == */views/* && ! $$source -nt $${source%/views/*}/final.odb ]]; then \
	    echo "FAIL handoff: $$source is older than $${source%/views/*}/final.odb"; status=1; \
	  fi; \
	done; \
	exit $$status
	mkdir -p $(HANDOFF_DIR)
	rm -f $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	for copy in $(HANDOFF_COPIES); do cp $${copy#*:} $(HANDOFF_DIR)/$${copy%%:*} || exit 1; done
	$(call handoff_netlists,lookup_partition)
	$(call handoff_netlists,cachalot_eir)
	{ \
	  echo "Hand-off views of cachalot_eir and lookup_partition, written by make handoff-collect from the sources"; \
	  echo "below at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' (with local changes)')" \
	    "on $$(date -u '+%Y-%m-%d %H:%M UTC')."; \
	  echo "Each level's SPEF is its one extraction with the kit's only rule set and serves both corners."; \
	  echo; \
	  for copy in $(HANDOFF_COPIES) $(foreach level,$(HANDOFF_LEVELS), \
	    $(level).v:$(HANDOFF_BUILD_$(level))/final.odb $(level).pg.v:$(HANDOFF_BUILD_$(level))/final.odb); do \
	    name=$${copy%%:*}; source=$${copy#*:}; \
	    case $$name in \
	      *.pg.v) source="$$source, write_verilog -include_pwr_gnd" ;; \
	      *.v) source="$$source, write_verilog" ;; \
	      *.lib|*.lef) source="$$source, from $${source%/views/*}/final.odb" ;; \
	      *.png) source="$$source, drawn by make ir-maps from sign-off's voltage files" ;; \
	    esac; \
	    printf '%-32s %11s  %s\n' $$name $$(stat -c %s $(HANDOFF_DIR)/$$name) "$$source"; \
	  done; \
	} > $(HANDOFF_DIR)/MANIFEST.txt
	$(MAKE) --no-print-directory handoff-check

# CHECK OF THE FOLDER
handoff-check:
	status=0; \
	for name in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF_DIR)/$$name || { echo "FAIL handoff: $$name is missing or empty"; status=1; }; \
	done; \
	timeout $(HANDOFF_TIME_LIMIT) klayout -zz -r scripts/check_handoff_gds.py -rd top=$(HANDOFF_DIR)/cachalot_eir.gds \
	  -rd partition=$(HANDOFF_DIR)/lookup_partition.gds || status=1; \
	HANDOFF_DIR=$(HANDOFF_DIR) timeout $(HANDOFF_TIME_LIMIT) openroad -exit -no_init -no_splash -threads 4 \
	  scripts/check_handoff_views.tcl || status=1; \
	echo "handoff-check: exit $$status"; \
	exit $$status

# The bad copy misses a SPEF, has an empty Liberty, the partition's SPEF under the top's name and a partition GDS
# with one shape less than the one merged into the top, and the check must name each of them.
handoff-check-bad:
	test -s $(HANDOFF_DIR)/MANIFEST.txt || { echo "FAIL bad case: no collected folder in $(HANDOFF_DIR)"; exit 1; }
	rm -rf $(HANDOFF_BAD_DIR)
	mkdir -p $(HANDOFF_BAD_DIR)
	for name in $(HANDOFF_FILES); do ln -s $(abspath $(HANDOFF_DIR))/$$name $(HANDOFF_BAD_DIR)/$$name; done
	rm $(HANDOFF_BAD_DIR)/cachalot_eir_slow.spef $(HANDOFF_BAD_DIR)/lookup_partition_fast.lib \
	  $(HANDOFF_BAD_DIR)/cachalot_eir_fast.spef $(HANDOFF_BAD_DIR)/lookup_partition.gds
	touch $(HANDOFF_BAD_DIR)/lookup_partition_fast.lib
	ln -s $(abspath $(HANDOFF_DIR))/lookup_partition_fast.spef $(HANDOFF_BAD_DIR)/cachalot_eir_fast.spef
	klayout -zz -r tests/cases/handoff_gds_edit.py -rd input=$(HANDOFF_DIR)/lookup_partition.gds \
	  -rd output=$(HANDOFF_BAD_DIR)/lookup_partition.gds
	$(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_BAD_DIR) > $(HANDOFF_BAD_DIR)/check.log 2>&1; \
	  test $$? -ne 0
	for rule in "handoff: cachalot_eir_slow.spef is missing" "handoff: lookup_partition_fast.lib is missing" \
	  "lookup_partition_fast:" "cachalot_eir_spef_fast:" "partition_shapes:"; do \
	  grep "^FAIL $$rule" $(HANDOFF_BAD_DIR)/check.log || { echo "FAIL bad case: $$rule not caught"; exit 1; }; \
	done
	@echo "PASS bad case: the hand-off check failed on every broken file"
