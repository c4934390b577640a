# testbench at other edge setup unit counts
# The bench overrides no parameter, so each count builds from a copy of the RTL whose top has that count as its
# default. Every run of design.json gets +edge_units, which sets the workload's throughput bar, and must end with
# BENCH PASS. A copy, build or run that fails is a failure.
BENCH_EDGE_UNITS ?= 1 3
BENCH_UNITS_WORK ?= build
BENCH_UNITS_SOURCE ?= .
BENCH_UNITS_JOBS ?= 4
BENCH_UNITS_TIMEOUT ?= 300

# copy of the RTL and the run list for one count: units, folder, source root
define bench_units_copy
import glob, json, os, re, shutil, sys

units, work, source = sys.argv[1:4]
with open("design.json") as handle:
    design = json.load(handle)
bench = design["bench"]

sources = list(design["files"])
sources += sorted(os.path.relpath(path, source) for path in glob.glob(os.path.join(source, "rtl", "macros", "*.sv")))
copied = []
for path in sources:
    target = os.path.join(work, path)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(os.path.join(source, path), target)
    copied.append(target)

pattern = re.compile(r"(\bparameter\s+(?:int\s+(?:unsigned\s+)?|integer\s+)?EDGE_UNITS\s*=\s*)(\d+)")
declaring = re.compile(r"^\s*module\s+" + re.escape(design["top"]) + r"\b", re.MULTILINE)
tops = [path for path in copied if declaring.search(open(path).read())]
if len(tops) != 1:
    sys.exit("no single file declares module %s" % design["top"])
text = open(tops[0]).read()
found = pattern.findall(text)
if len(found) != 1:
    sys.exit("%d declarations of EDGE_UNITS in %s, expected one" % (len(found), tops[0]))
with open(tops[0], "w") as handle:
    handle.write(pattern.sub(lambda match: match.group(1) + units, text))
print("EDGE_UNITS default %s changed to %s in %s" % (found[0][1], units, tops[0]))

options = ["--binary", "--timing", "-Wno-fatal", "--timescale", bench.get("timescale") or "1ns/1ps"]
options += ["-D" + define for define in bench.get("defines") or []]
options += ["-I" + folder for folder in bench.get("inc") or []]
options += ["--top-module", bench["top"]]
with open(os.path.join(work, "build.args"), "w") as handle:
    handle.write("\n".join(options + copied + bench["files"]) + "\n")
with open(os.path.join(work, "runs.txt"), "w") as handle:
    for line in bench["plusargs"]:
        handle.write("%s +edge_units=%s +period_ns=%s\n" % (line, units, design["clocks"][0]["period_ns"]))
endef
export bench_units_copy

.PHONY: bench-edge-units
bench-edge-units: SHELL := /bin/bash
bench-edge-units:
	@set +e +o pipefail -f; \
	failed=0; \
	for units in $(BENCH_EDGE_UNITS); do \
	  work=$(BENCH_UNITS_WORK)/bench_edge_units_$$units; \
	  rm -rf $$work; \
	  mkdir -p $$work; \
	  if ! python3 -c "$$bench_units_copy" $$units $$work $(BENCH_UNITS_SOURCE); then \
	    echo "bench-edge-units: EDGE_UNITS $$units: copy of the RTL failed"; \
	    failed=$$((failed + 1)); \
	    continue; \
	  fi; \
	  mapfile -t arguments < $$work/build.args; \
	  if ! verilator -j $(BENCH_UNITS_JOBS) -Mdir $$work/obj -o bench "$${arguments[@]}" > $$work/build.log 2>&1; then \
	    echo "bench-edge-units: EDGE_UNITS $$units: build failed, see $$work/build.log"; \
	    failed=$$((failed + 1)); \
	    continue; \
	  fi; \
	  if [ ! -s $$work/runs.txt ]; then \
	    echo "bench-edge-units: EDGE_UNITS $$units: design.json lists no runs"; \
	    failed=$$((failed + 1)); \
	  fi; \
	  while read -r line; do \
	    name=$$(echo "$$line" | sed 's/ +period_ns=.*//; s/ +edge_units=.*//; s/^+//; s/ +/,/g; s/[^A-Za-z0-9=,._]/_/g'); \
	    log=$$work/$$name.log; \
	    timeout $(BENCH_UNITS_TIMEOUT) $$work/obj/bench $$line < /dev/null > $$log 2>&1; \
	    code=$$?; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	      verdict=PASS; \
	    else \
	      verdict="FAIL (exit $$code, last line: $$last)"; \
	      failed=$$((failed + 1)); \
	    fi; \
	    echo "bench-edge-units: EDGE_UNITS $$units $$name: $$verdict"; \
	    grep -h -e '^FIGURE' -e 'ERROR' $$log | head -n 5 | sed 's/^/    /'; \
	  done < $$work/runs.txt; \
	done; \
	if [ $$failed -ne 0 ]; then \
	  echo "bench-edge-units: FAIL, $$failed failed"; \
	  exit 1; \
	fi; \
	echo "bench-edge-units: PASS"
