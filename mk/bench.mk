# ============================================================================
# bench.mk
# Released bench runs on revision B's RTL
# ============================================================================

# Revision B's RTL reads an older ID, so every released bench run that
# reads ID must end BENCH FAIL on it with wrong ID reads. A run may end
# otherwise only if it read no ID at all, and it is then listed: with BENCH
# PASS, or with BENCH FAIL on the AXI reset rule for RVALID and BVALID
# alone, which revision B's RTL also breaks. The RTL and
# its file list come from the release 1.5 commit, or from the tree named
# by BENCH_REVB_TREE (the current tree must make this target fail).
BENCH_REVB         := build/bench_revb
BENCH_REVB_COMMIT  := $(REVB_COMMIT)
BENCH_REVB_TREE    ?=
BENCH_REVB_JOBS    := 4
BENCH_REVB_TIMEOUT := 900

# One released run: name, simulator seed, then its plusargs
BENCH_REVB_TB  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_REVB_SIM = timeout $(BENCH_REVB_TIMEOUT) $(SIM_RUN) $(SIM_MODELS) \
                   $$(cat $(BENCH_REVB)/rtl_files.txt) $(BENCH_REVB_TB) -Itb --top $(TOP)_tb --seed $$1 "$${@:2}"

.PHONY: bench-revision-b-selftest
bench-revision-b-selftest:
	rm -rf $(BENCH_REVB)
	mkdir -p $(BENCH_REVB)/base

	# Base RTL
ifeq ($(BENCH_REVB_TREE),)
	git cat-file -e $(BENCH_REVB_COMMIT)^{commit} 2>/dev/null \
	  || { echo "bench-revision-b-selftest: FAIL commit $(BENCH_REVB_COMMIT) is not in this clone's history"; exit 1; }
	git archive --format=tar $(BENCH_REVB_COMMIT) rtl design.json | tar -xf - -C $(BENCH_REVB)/base
else
	cp -r $(BENCH_REVB_TREE)/rtl $(BENCH_REVB_TREE)/design.json $(BENCH_REVB)/base/
endif
	python3 -c 'import json, os, sys; \
	  design = json.load(open("$(BENCH_REVB)/base/design.json")); \
	  files = ["$(BENCH_REVB)/base/" + name for name in design["files"]]; \
	  missing = [name for name in files if not os.path.isfile(name)]; \
	  missing and sys.exit("bench-revision-b-selftest: FAIL base RTL missing: " + " ".join(missing)); \
	  design.get("defines") and sys.exit("bench-revision-b-selftest: FAIL the base design file sets defines"); \
	  print(" ".join(files))' > $(BENCH_REVB)/rtl_files.txt

	# Released runs, side by side
	python3 -c 'import json; \
	  runs = json.load(open("design.json"))["bench"]["plusargs"]; \
	  [print(args.replace("+test=", "").replace(" +seed=", "_"), args.split("+seed=")[1] if "+seed=" in args else 1, args) for args in runs]' \
	  > $(BENCH_REVB)/runs.txt
	xargs -P $(BENCH_REVB_JOBS) -L 1 bash -c '$(BENCH_REVB_SIM) > $(BENCH_REVB)/$$0.log 2>&1; echo $$? > $(BENCH_REVB)/$$0.rc' \
	  < $(BENCH_REVB)/runs.txt

	# Verdicts
	while read -r name seed plusargs; do \
	  log=$(BENCH_REVB)/$$name.log; \
	  verdict=$$(grep -m1 -o '^BENCH \(PASS\|FAIL\)' $$log || echo "no verdict, exit $$(cat $(BENCH_REVB)/$$name.rc)"); \
	  read -r checked wrong < <(sed -n 's/^ID reads: \([0-9]*\) checked, \([0-9]*\) wrong$$/\1 \2/p' $$log | grep . || echo "- -"); \
	  if [ "$$verdict" = "BENCH FAIL" ] && [ "$$wrong" != "-" ] && [ "$$wrong" -gt 0 ]; then \
	    echo "reads ID   $$name: BENCH FAIL, $$wrong of $$checked ID reads wrong, first $$(grep -m1 -o 'ID read at .*' $$log || echo 'not printed')"; \
	  elif [ "$$verdict" = "BENCH PASS" ] && [ "$$checked" = "0" ]; then \
	    echo "no ID read $$name: BENCH PASS"; \
	  elif [ "$$verdict" = "BENCH FAIL" ] && [ "$$checked" = "0" ] && grep -q '^ERROR: .*AXI reset: s_axi_rvalid' $$log \
	       && ! grep '^ERROR: ' $$log | grep -vq 'AXI reset: s_axi_rvalid'; then \
	    echo "no ID read $$name: BENCH FAIL on the AXI reset rule alone"; \
	  else \
	    echo "FAIL       $$name: $$verdict with $$checked ID reads, $$wrong wrong"; \
	  fi; \
	done < $(BENCH_REVB)/runs.txt | tee $(BENCH_REVB)/summary.txt
	! grep -q '^FAIL' $(BENCH_REVB)/summary.txt \
	  || { echo "bench-revision-b-selftest: FAIL $$(grep -c '^FAIL' $(BENCH_REVB)/summary.txt) runs read ID and did not fail on it, or ended without a verdict"; exit 1; }
	@echo "bench-revision-b-selftest: PASS, $$(grep -c '^reads ID' $(BENCH_REVB)/summary.txt) runs read ID and fail on revision B's RTL, $$(grep -c '^no ID read' $(BENCH_REVB)/summary.txt) read no ID"
