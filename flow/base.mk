# Release 1.0 layout, rebuilt from history

ifndef FLOW_KIT
$(error flow/flow.mk must be included before this file)
endif

BASE_COMMIT := fe929e85b4890e7695777f0c774c043d17679f1a
BASE_REPO ?= .
BASE_HASHES := eco/base-1.0.sha256
BASE_DIR := $(BUILD)/base
BASE_SRC := $(BASE_DIR)/src

# Files of the release's build folder, as its own Makefile names them
BASE_TARGETS := build/synth/edelweiss_mfd.v build/route/final.odb build/route/route.def build/route/route.v \
  build/route/edelweiss_mfd.gds
BASE_ROUTE_DIR := $(BASE_DIR)/build/route
BASE_DEF := $(BASE_ROUTE_DIR)/route.def
BASE_DB := $(BASE_ROUTE_DIR)/final.odb
BASE_PLACED_DB := $(BASE_DIR)/build/pnr/place.odb

# The release's make sees only the search path, the kit, the flow platform, the Python with KLayout and an empty
# home folder. Its own thread defaults then hold, and none of this make's variables or flags reach it.
BASE_ENV = env -i PATH="$$PATH" LANG="$$LANG" TMPDIR=/tmp HOME=$(abspath $(BASE_DIR))/home \
  PDK_ROOT="$(PDK_ROOT)" FLOW_HOME="$(FLOW_HOME)" PYTHON_EXE="$(PYTHON_EXE)"

.PHONY: base base-locked

base: $(BASE_DIR)/pass

# Build under a lock, so that a second make of the base waits for the first instead of writing the same stages.
# The stamp holds the checked hashes and changes only with them, so that what is made from the base is not
# made again when the base is only checked.
$(BASE_DIR)/pass: FORCE
	@mkdir -p $(@D)
	@flock $(@D)/lock $(MAKE) --no-print-directory base-locked || { rm -f $@; exit 1; }

# Name the release's commit, and fail if history cannot give it
$(BASE_DIR)/commit: FORCE
	@command -v git > /dev/null || \
	  { echo "base: FAIL, git is not installed, so release 1.0 cannot be taken from history"; exit 1; }
	@git -C $(BASE_REPO) rev-parse --git-dir > /dev/null 2>&1 || \
	  { echo "base: FAIL, $(abspath $(BASE_REPO)) is not a git repository"; exit 1; }
	@git -C $(BASE_REPO) cat-file -e '$(BASE_COMMIT)^{commit}' 2> /dev/null || \
	  { echo "base: FAIL, commit $(BASE_COMMIT) of release 1.0 is not in $(abspath $(BASE_REPO))"; exit 1; }
	@mkdir -p $(@D)
	@echo $(BASE_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "base: release 1.0 is commit $(BASE_COMMIT)"; fi

# Unpack the release's tree beside its build folder, so that a new tree keeps the built stages. The tree is
# unpacked under another name and then moved, so that an interrupted unpack leaves no Makefile behind.
$(BASE_SRC)/Makefile: $(BASE_DIR)/commit
	@rm -rf $(BASE_SRC) $(BASE_SRC).new $(BASE_DIR)/src.tar
	@mkdir -p $(BASE_SRC).new $(BASE_DIR)/build $(BASE_DIR)/home
	git -C $(BASE_REPO) archive --output=$(abspath $(BASE_DIR))/src.tar $(BASE_COMMIT)
	tar -xf $(BASE_DIR)/src.tar -C $(BASE_SRC).new
	@rm -f $(BASE_DIR)/src.tar
	@ln -s ../build $(BASE_SRC).new/build
	@test -s $(BASE_SRC).new/Makefile && mv $(BASE_SRC).new $(BASE_SRC) && touch $@

# Run the release's make, whose content sums skip every stage that is current, then check the recorded hashes
base-locked: $(BASE_SRC)/Makefile $(BASE_HASHES)
	@test -n "$(PDK_ROOT)" -a -d "$(PDK_ROOT)/ihp-sg13g2" || \
	  { echo "base: FAIL, PDK_ROOT does not hold the IHP SG13G2 kit"; exit 1; }
	@$(PYTHON_EXE) -c 'import klayout.db' 2> /dev/null || \
	  { echo "base: FAIL, $(PYTHON_EXE) cannot import klayout, so set PYTHON_EXE to the Python that has it"; exit 1; }
	@echo "base: make of release 1.0 in $(BASE_SRC)"
	@start=$$(date +%s); \
	  cd $(BASE_SRC) && $(BASE_ENV) make --no-print-directory $(BASE_TARGETS) < /dev/null; status=$$?; \
	  cd $(CURDIR); \
	  echo "base: make exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0
	@cd $(BASE_SRC) && grep -v '^#' $(abspath $(BASE_HASHES)) | \
	  sha256sum --check --strict > $(abspath $(BASE_DIR))/hashes.log 2>&1; \
	  status=$$?; cd $(CURDIR); sed 's/^/base: /' $(BASE_DIR)/hashes.log; \
	  test $$status -eq 0 || { echo "base: FAIL, the rebuilt release differs from $(BASE_HASHES)"; exit 1; }
	@grep -v '^#' $(BASE_HASHES) > $(BASE_DIR)/pass.new
	@if cmp -s $(BASE_DIR)/pass.new $(BASE_DIR)/pass; then rm -f $(BASE_DIR)/pass.new; \
	  else mv -f $(BASE_DIR)/pass.new $(BASE_DIR)/pass; fi

# The release's files that later stages read
$(BASE_DB) $(BASE_DEF) $(BASE_ROUTE_DIR)/route.v $(BASE_PLACED_DB): $(BASE_DIR)/pass
	@test -s $@
