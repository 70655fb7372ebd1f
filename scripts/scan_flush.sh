#!/usr/bin/env bash
# usage: [SCAN_WORK=folder] scripts/scan_flush.sh [--break-chain N] [top netlist] [bank netlist]
set -euo pipefail
cd "$(dirname "$0")/.."

break_chain=-1
if [ "${1:-}" = "--break-chain" ]; then
  break_chain=${2:?--break-chain needs a chain number}
  shift 2
fi
top_netlist=${1:-build/rsi_index/6_final.v}
bank_netlist=${2:-build/flow_bank/6_final.v}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
cpus=${SCAN_CPUS:-8,9}

work=${SCAN_WORK:-build/scan_checks/scan_flush}
if [ "$break_chain" -ge 0 ]; then
  work=${SCAN_WORK:-build/scan_checks/scan_flush_break_$break_chain}
fi
rm -rf "$work"
mkdir -p "$work"
started=$(date +%s)

fail() {
  echo "SCAN FLUSH FAIL: $*"
  exit 1
}

for file in "$top_netlist" "$bank_netlist" tb/rsi_scan_flush_tb.sv tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v; do
  [ -f "$file" ] || fail "missing $file"
done

# netlists, written out first where a database is given
to_verilog() {
  local input=$1
  local output=$2
  case $input in
    *.odb)
      printf 'read_db %s\nwrite_verilog %s\n' "$input" "$output" |
        openroad -no_init -no_splash -exit > "$output.log" 2>&1 || fail "cannot write Verilog from $input"
      ;;
    *)
      cp "$input" "$output"
      ;;
  esac
}
to_verilog "$top_netlist" "$work/top_in.v"
to_verilog "$bank_netlist" "$work/bank_in.v"
echo "top:  $top_netlist"
echo "bank: $bank_netlist"

# chain tracing and simulation copies
# each chain is traced back from its scan_out pin through buffers, inverters, scan flip-flops
# (QN to SI) and, at the top, the bank partitions, until it reaches a scan_in pin
python3 - "$work" "$break_chain" <<'PYTHON' || fail "netlist tracing"
import re
import sys

work = sys.argv[1]
break_chain = int(sys.argv[2])
bank_chains = 4
output_pins = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}

token_pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.raw_names = {}
        self.driver = {}


def bits(module, name, index=None):
    if index is not None:
        return [f"{name}[{index}]"]
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def parse(text):
    tokens = [t for t in token_pattern.findall(text) if not t.startswith(("//", "/*"))]
    modules = {}
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";" and tokens[position] != "endmodule":
            position += 1
        if tokens[position] == ";":
            position += 1
            return tokens[start:position - 1]
        return tokens[start:position]

    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "endmodule":
            module = None
            position += 1
            continue
        words = statement()
        if not words:
            continue
        head = words[0]
        if head == "module":
            module = Module(words[1])
            modules[module.name] = module
        elif head in ("input", "output", "inout", "wire"):
            rest = words[1:]
            bounds = None
            if rest and rest[0] == "[":
                bounds = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [w for w in rest if w != ","]:
                if bounds:
                    module.ranges[name] = bounds
                if head != "wire":
                    module.direction[name] = head
        elif head == "assign":
            equal = words.index("=")
            left = expression(module, words[1:equal])
            right = expression(module, words[equal + 1:])
            for target, source in zip(left, right):
                module.instances[f"assign {target}"] = ("assign", {"A": source, "Y": target})
        else:
            cell = head
            name = words[1].lstrip("\\")
            module.raw_names[name] = words[1]
            connections = {}
            i = 3
            while i < len(words) - 1:
                if words[i] == ".":
                    pin = words[i + 1]
                    depth = 0
                    j = i + 2
                    while True:
                        if words[j] == "(":
                            depth += 1
                        elif words[j] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        j += 1
                    connections[pin] = words[i + 3:j]
                    i = j + 1
                else:
                    i += 1
            module.instances[name] = (cell, connections)
    return modules


def expression(module, words):
    if not words:
        return []
    if words[0] == "{":
        result = []
        part = []
        for word in words[1:-1]:
            if word == ",":
                result += expression(module, part)
                part = []
            else:
                part.append(word)
        return result + expression(module, part)
    if "'" in words[0]:
        return [words[0]]
    name = words[0]
    if len(words) == 4 and words[1] == "[":
        return bits(module, name, words[2])
    return bits(module, name)


def resolve(modules):
    for module in modules.values():
        for port, direction in module.direction.items():
            if direction == "input":
                for bit in bits(module, port):
                    module.driver[bit] = ("port", bit)
        for name, (cell, connections) in list(module.instances.items()):
            if cell == "assign":
                module.driver[connections["Y"]] = (name, "Y")
                continue
            pins = {}
            child = modules.get(cell)
            for pin, words in connections.items():
                nets = expression(module, words)
                if child:
                    pin_bits = bits(child, pin)
                else:
                    pin_bits = [pin] if len(nets) == 1 else [f"{pin}[{k}]" for k in range(len(nets) - 1, -1, -1)]
                output = child.direction.get(pin) == "output" if child else pin in output_pins
                for pin_bit, net in zip(pin_bits, nets):
                    pins[pin_bit] = net
                    if output:
                        module.driver[net] = (name, pin_bit)
            module.instances[name] = (cell, pins)


# returns (input port, flip-flops, inverters, problem)
def trace(modules, module, net, chains):
    flops = []
    inverters = 0
    seen = set()
    while True:
        if net in seen:
            return None, flops, inverters, "loop"
        seen.add(net)
        driver = module.driver.get(net)
        if driver is None:
            return None, flops, inverters, f"net {net} has no driver"
        name, pin = driver
        if name == "port":
            return pin, flops, inverters, None
        cell, pins = module.instances[name]
        if cell.startswith("SDFH"):
            flops.append(name)
            net = pins.get("SI")
            if net is None:
                return None, flops, inverters, f"{name} has no scan input"
        elif cell.startswith("BUF") or cell == "assign":
            net = pins["A"]
        elif cell.startswith("INV"):
            inverters += 1
            net = pins["A"]
        elif cell in modules and pin.startswith("scan_out["):
            port, inner, inner_inverters, problem = chains[cell][int(pin[9:-1])]
            flops += [(name, flop) for flop in inner]
            inverters += inner_inverters
            if problem:
                return None, flops, inverters, f"{name}: {problem}"
            net = pins[port]
        else:
            return None, flops, inverters, f"{net} is driven by {cell} {name}"


# scan input of one flip-flop left open, in place or in a renamed copy of its module
def cut(text, module_name, flop_raw, copy_name=None):
    start = text.index(f"module {module_name} ")
    end = text.index("endmodule", start) + len("endmodule")
    body = text[start:end]
    if copy_name:
        body = body.replace(f"module {module_name} ", f"module {copy_name} ", 1)
    found = re.search(r"^\s*\S+\s+" + re.escape(flop_raw) + r"\s+\(", body, re.M)
    stop = body.index(";", found.end())
    instance = re.sub(r"\.SI\([^)]*\)", ".SI()", body[found.start():stop], count=1)
    body = body[:found.start()] + instance + body[stop:]
    if copy_name:
        return text + "\n" + body + "\n"
    return text[:start] + body + text[end:]


def analyse(top_text, bank_text):
    modules = parse(bank_text + "\n" + top_text)
    resolve(modules)
    chains = {}
    for name, module in modules.items():
        if name.startswith("rsi_bank"):
            chains[name] = [trace(modules, module, f"scan_out[{c}]", chains) for c in range(bank_chains)]
    top = modules["rsi_index"]
    chains["rsi_index"] = [trace(modules, top, f"scan_out[{c}]", chains) for c in range(37)]
    return modules, chains


top_text = open(f"{work}/top_in.v").read()
bank_text = open(f"{work}/bank_in.v").read()
modules, chains = analyse(top_text, bank_text)

# negative test: one scan input cut in the middle of the chosen chain
if break_chain >= 0:
    if break_chain < 32:
        bank = break_chain // bank_chains
        flops = chains["rsi_bank"][break_chain % bank_chains][1]
        victim = flops[len(flops) // 2]
        bank_text = cut(bank_text, "rsi_bank", modules["rsi_bank"].raw_names[victim], "rsi_bank_cut")
        instance = modules["rsi_index"].raw_names[f"g_bank[{bank}].u_bank"]
        top_text = re.sub(r"^(\s*)rsi_bank(\s+" + re.escape(instance) + r"\s)", r"\1rsi_bank_cut\2",
                          top_text, count=1, flags=re.M)
        print(f"negative test: scan input of {victim} cut in g_bank[{bank}].u_bank")
    else:
        flops = chains["rsi_index"][break_chain][1]
        victim = flops[len(flops) // 2]
        top_text = cut(top_text, "rsi_index", modules["rsi_index"].raw_names[victim])
        print(f"negative test: scan input of {victim} cut")
    modules, chains = analyse(top_text, bank_text)

# every scan flip-flop must sit on exactly one chain (a broken chain fails on its own)
problems = []
for name, module in modules.items():
    if name not in chains:
        continue
    on_chains = [flop for port, flops, inverters, problem in chains[name] for flop in flops if isinstance(flop, str)]
    all_flops = {n for n, (cell, pins) in module.instances.items() if cell.startswith("SDFH")}
    print(f"{name}: {len(all_flops)} scan flip-flops, {len(set(on_chains))} on chains")
    if any(problem for port, flops, inverters, problem in chains[name]):
        continue
    if set(on_chains) != all_flops or len(on_chains) != len(all_flops):
        missing = sorted(all_flops - set(on_chains))[:5]
        problems.append(f"{name}: {len(all_flops)} scan flip-flops, {len(set(on_chains))} on chains, "
                        f"{len(on_chains)} chain positions, not on a chain: {' '.join(missing)}")

with open(f"{work}/chains.txt", "w") as table:
    for index, (port, flops, inverters, problem) in enumerate(chains["rsi_index"]):
        if problem is None and port != f"scan_in[{index}]":
            problem = f"starts at {port}"
        length = 0 if problem else len(flops)
        note = problem or ""
        table.write(f"{index} {length} {(len(flops) + inverters) % 2} {len(flops)} {inverters} {note}\n")
with open(f"{work}/netlist_problems.txt", "w") as report:
    report.write("".join(p + "\n" for p in problems))


# simulation copies: every flavour on the RVT model, scan flip-flops behind the delay wrapper,
# cells without ports dropped
def for_simulation(text):
    text = re.sub(r"^[ \t]*\S+\s+\S+\s*\(\s*\)\s*;[ \t]*\n", "", text, flags=re.M)
    text = re.sub(r"^(\s*)(SDFHx\d)_ASAP7_75t_(R|L|SL)\s", r"\1\2_delayed ", text, flags=re.M)
    return re.sub(r"^(\s*)(\w+)_ASAP7_75t_(L|SL)\s", r"\1\2_ASAP7_75t_R ", text, flags=re.M)


open(f"{work}/top.v", "w").write(for_simulation(top_text))
open(f"{work}/bank.v", "w").write(for_simulation(bank_text))
PYTHON

# cell models
# the testbench's clock-gate model replaces the kit's, and each scan flip-flop gets 50 ps from
# clock to output, because in a zero-delay run the data would race the gated and buffered clocks
awk '/^module ICGx1_ASAP7_75t_R /{skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' \
  "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v > "$work/seq.v"
{
  echo '`timescale 1ns/10ps'
  for drive in 1 2 3 4; do
    printf '%s\n' \
      "module SDFHx${drive}_delayed (output QN, input D, SE, SI, CLK);" \
      "  wire qn;" \
      "  SDFHx${drive}_ASAP7_75t_R u_cell (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));" \
      "  assign #0.05 QN = qn;" \
      "endmodule"
  done
} > "$work/delayed.v"

# compile
taskset -c "$cpus" iverilog -g2012 -o "$work/sim.vvp" -s rsi_scan_flush_tb \
  tb/rsi_scan_flush_tb.sv "$work/top.v" "$work/bank.v" "$work/delayed.v" \
  tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v "$work/seq.v" \
  "$kit"/asap7sc7p5t_INVBUF_RVT_TT_201020.v "$kit"/asap7sc7p5t_AO_RVT_TT_201020.v \
  "$kit"/asap7sc7p5t_OA_RVT_TT_201020.v "$kit"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  > "$work/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$work/compile.log" | head -n 20; fail "compile"; }

# shift
plusargs=()
max_length=0
while read -r chain length invert flops inverters note; do
  plusargs+=("+length_$chain=$length" "+invert_$chain=$invert")
  [ "$flops" -gt "$max_length" ] && max_length=$flops
done < "$work/chains.txt"
taskset -c "$cpus" vvp -n "$work/sim.vvp" "+max_length=$max_length" "${plusargs[@]}" > "$work/sim.log" 2>&1 ||
  { tail -n 20 "$work/sim.log"; fail "simulator error"; }

# report
echo "chain  netlist flops  inverters  parity  measured  errors  result"
failed=()
while read -r chain length invert flops inverters note; do
  line=$(grep "^chain $chain " "$work/sim.log" || true)
  measured=$(awk '{print $4}' <<< "$line")
  errors=$(awk '{print $6}' <<< "$line")
  result=$(awk '{print $NF}' <<< "$line")
  [ "$measured" = -1 ] && measured=none
  [ -n "$note" ] && result=FAIL
  [ "$result" = PASS ] || failed+=("$chain")
  printf '%5s  %13s  %9s  %6s  %8s  %6s  %s\n' "$chain" "$flops" "$inverters" "$invert" "${measured:-?}" \
    "${errors:-?}" "${result:-FAIL}"
  [ -z "$note" ] || echo "       netlist: $note"
done < "$work/chains.txt"

problems=0
if [ -s "$work/netlist_problems.txt" ]; then
  cat "$work/netlist_problems.txt"
  problems=1
fi
if ! grep "^shift done" "$work/sim.log"; then
  echo "simulation did not finish"
  problems=1
fi

echo "run time: $(( $(date +%s) - started )) s"
if [ ${#failed[@]} -gt 0 ]; then
  echo "failed chains: ${failed[*]}"
  fail "${#failed[@]} of 37 chains"
fi
[ "$problems" -eq 0 ] || fail "netlist or simulation"
echo "SCAN FLUSH PASS: 37 chains"
