#!/usr/bin/env python3
"""Bank store proof model"""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from budget_wait_model import connections  # noqa: E402

RTL_FILES = ("lzc_clock_gate.sv", "lzc_sram_1024x64.sv", "lzc_lift_port.sv", "lzc_store.sv")
PROOF_FILES = ("cells.v", "store_boxes.v", "store_path.sv", "store_top.sv")

# The lifting engine's clock as the top level gates it, which store_path.sv repeats
LIFT_GATE = {"clk": "core_clk", "enable": "lift_advance", "test_enable": "scan_en", "gated_clk": "lift_clk"}
LIFT_CLOCKS = {"u_store": {"clk": "core_clk", "lift_clk": "lift_clk", "lift_advance": "lift_advance"},
               "u_lifting": {"clk": "lift_clk"}}

# Faults for the copies that must fail: a loader or lifting write on the coding side's macro taking it
# first, the coding side's data select a cycle early, the lifting engine's data taken from the FIFO's tail,
# and a write pushed into a full queue
CODE_USE = "code_use[m] = code_rd_en & (code_macro == m[0]);"
FAULTS = {
    "loader_over_coding": ("lzc_store.sv", CODE_USE,
                           "code_use[m] = code_rd_en & (code_macro == m[0]) & ~(load_wr_en & (load_macro == m[0]));"),
    "lifting_over_coding": ("lzc_store.sv", CODE_USE,
                            "code_use[m] = code_rd_en & (code_macro == m[0])"
                            " & ~(lift_wr_request & (lift_wr_macro == m[0]));"),
    "early_select": ("lzc_store.sv", "if (code_read2_q) code_select_q <= code_macro2_q;",
                     "if (code_read_q) code_select_q <= code_macro_q;"),
    "fifo_tail": ("lzc_lift_port.sv", "fifo_data[fifo_head];", "fifo_data[fifo_tail];"),
    "queue_full": ("lzc_lift_port.sv", "(queue_busy | ~wr_grant) & (~queue_count[1] | queue_pop);",
                   "(queue_busy | ~wr_grant);"),
}

FLOPS = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffe": "$dffe", "$adffe": "$adffe",
         "$aldffe": "$aldffe"}


def fail(message):
    sys.exit(f"store model: {message}")


def yosys(script, work, name):
    (work / f"{name}.ys").write_text(script)
    with open(work / f"{name}.log", "w") as output:
        if subprocess.run(["yosys", "-q", "-s", f"{name}.ys"], cwd=work, stdout=output,
                          stderr=subprocess.STDOUT).returncode != 0:
            fail(f"yosys failed, see {work / (name + '.log')}")


def check_top(rtl):
    """Check that the top level clocks the lifting engine through its gate on lift_advance."""
    top = (rtl / "aracari_lzc.sv").read_text()
    if connections(top, "u_lift_gate", "aracari_lzc.sv") != LIFT_GATE:
        fail("u_lift_gate in aracari_lzc.sv differs from the lifting engine's gate in store_path.sv")
    for instance, wanted in LIFT_CLOCKS.items():
        pins = connections(top, instance, "aracari_lzc.sv")
        differ = sorted(port for port, net in wanted.items() if pins.get(port) != net)
        if differ:
            fail(f"{instance} in aracari_lzc.sv is connected otherwise at {', '.join(differ)}")
    print("store model: the lifting engine runs on lift_clk, gated by lift_advance, as in aracari_lzc.sv")


class Netlist:
    """The flattened top module, with the clock gates' cells found by the bits that they drive."""

    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        self.driver[bit] = name
        used = [bit for net in module["netnames"].values() for bit in net["bits"]]
        used += [bit for cell in self.cells.values() for bits in cell["connections"].values() for bit in bits]
        used += [bit for port in module["ports"].values() for bit in port["bits"]]
        self.next_bit = 1 + max(bit for bit in used if isinstance(bit, int))
        self.gates = set()

    def net(self, name):
        found = self.module["netnames"].get(name)
        if found is None or len(found["bits"]) != 1:
            fail(f"no one-bit net {name} in the flattened model")
        return found["bits"][0]

    def source(self, bit):
        """The bit behind any buffers, and behind an OR with 0 such as a clock gate's test enable."""
        while (name := self.driver.get(bit)) is not None:
            cell = self.cells[name]
            pins = cell["connections"]
            if cell["type"] in ("$buf", "$pos"):
                bit = pins["A"][pins["Y"].index(bit)]
            elif cell["type"] in ("$or", "$logic_or") and len(pins["Y"]) == 1 and "0" in (pins["A"] + pins["B"]):
                others = [value for value in pins["A"] + pins["B"] if value != "0"]
                if len(others) != 1:
                    break
                bit = others[0]
            else:
                break
        return bit

    def gate(self, bit):
        """Input clock, enable and cells of the clock gate that drives a bit, or None."""
        name = self.driver.get(self.source(bit))
        if name is None or self.cells[name]["type"] not in ("$and", "$logic_and"):
            return None
        pins = self.cells[name]["connections"]
        if len(pins["A"]) != 1 or len(pins["B"]) != 1 or len(pins["Y"]) != 1:
            return None
        for clock, held in ((pins["A"][0], pins["B"][0]), (pins["B"][0], pins["A"][0])):
            clock = self.source(clock)
            latch = self.driver.get(self.source(held))
            if latch is None or self.cells[latch]["type"] != "$dlatch":
                continue
            latch_pins = self.cells[latch]["connections"]
            transparent_low = int(self.cells[latch]["parameters"]["EN_POLARITY"], 2) == 0
            if self.source(latch_pins["EN"][0]) == clock and transparent_low:
                return clock, self.source(latch_pins["D"][0]), (name, latch)
        return None

    def root(self, bit):
        """Free-running clock and enable bits behind a chain of clock gates."""
        enables = []
        while (found := self.gate(bit)) is not None:
            bit, enable, cells = found
            enables.append(enable)
            self.gates.update(cells)
        return bit, enables

    def add(self, kind, inputs):
        bit = self.next_bit
        self.next_bit += 1
        ports = {"A": [inputs[0]], "Y": [bit]}
        directions = {"A": "input", "Y": "output"}
        parameters = {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}
        if len(inputs) == 2:
            ports["B"] = [inputs[1]]
            directions["B"] = "input"
            parameters.update({"B_SIGNED": 0, "B_WIDTH": 1})
        self.cells[f"$store_model${kind}${bit}"] = {"hide_name": 1, "type": kind, "parameters": parameters,
                                                     "port_directions": directions, "connections": ports}
        return bit

    def all_of(self, bits):
        result = bits[0]
        for bit in bits[1:]:
            result = self.add("$and", [result, bit])
        return result


def ungate(module):
    """Clock every flop behind a clock gate from the gate's input clock, enabled by the gate's enable."""
    netlist = Netlist(module)
    moved = 0
    for name, cell in list(netlist.cells.items()):
        if cell["type"] not in FLOPS:
            continue
        clock, enables = netlist.root(cell["connections"]["CLK"][0])
        if not enables:
            continue
        if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            fail(f"{name} is clocked on the falling edge of a gated clock")
        if "EN" in cell["connections"]:
            enable = cell["connections"]["EN"][0]
            if int(cell["parameters"]["EN_POLARITY"], 2) != 1:
                enable = netlist.add("$not", [enable])
            enables.append(enable)
        cell["type"] = FLOPS[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = 1
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = [clock]
        cell["connections"]["EN"] = [netlist.all_of(enables)]
        moved += 1

    # Check that each macro is clocked exactly when it is enabled
    for macro in ("u_path.u_store.W0.u_macro", "u_path.u_store.W1.u_macro"):
        clock, enables = netlist.root(netlist.net(f"{macro}.A_CLK"))
        if clock != netlist.source(netlist.net("clk")) or enables != [netlist.source(netlist.net(f"{macro}.A_MEN"))]:
            fail(f"{macro}.A_CLK is not clk gated by {macro}.A_MEN alone")
    print("store model: each macro's clock is clk gated by its A_MEN")

    # Take the gates out, leaving their clocks undriven
    for name in netlist.gates:
        del netlist.cells[name]
    for name, cell in netlist.cells.items():
        if cell["type"] in FLOPS.values():
            if netlist.driver.get(netlist.source(cell["connections"]["CLK"][0])) in netlist.gates:
                fail(f"{name} is still behind a clock gate")
        if cell["type"] == "$dlatch":
            fail(f"latch {name} is not part of a clock gate")
    print(f"store model: {moved} flops behind {len(netlist.gates) // 2} clock gates moved onto clk with enables")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder with the derivative's RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", choices=sorted(FAULTS), help="a fault to put into the copy of the RTL")
    parser.add_argument("--set", nargs=2, action="append", default=[], metavar=("NAME", "VALUE"),
                        help="a parameter of store_top")
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl).resolve()
    work = pathlib.Path(args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    check_top(rtl)

    # Copy the store's RTL and the harness
    for name in RTL_FILES:
        if not (rtl / name).is_file():
            fail(f"{rtl / name} is missing")
        text = (rtl / name).read_text()
        if args.fault and FAULTS[args.fault][0] == name:
            _, good, bad = FAULTS[args.fault]
            if text.count(good) != 1:
                fail(f"expected one '{good}' in {name}")
            text = text.replace(good, bad)
            print(f"store model: fault {args.fault}, '{bad}' in {name}")
        (work / name).write_text(text)
    for name in PROOF_FILES:
        shutil.copy(HERE / name, work / name)

    # Flatten with the parameters of the run
    parameters = " ".join(f"-set {name} {value}" for name, value in args.set)
    yosys(f"""read_slang -D SYNTHESIS --top store_path {' '.join(RTL_FILES)} cells.v store_boxes.v store_path.sv
read_verilog -sv -formal store_top.sv
{"chparam " + parameters + " store_top" if parameters else ""}
hierarchy -top store_top
proc
flatten
setattr -set keep 1 w:*.u_macro.A_CLK w:*.u_macro.A_MEN
opt_expr -mux_undef
opt_clean
check -assert
write_json flat.json
""", work, "flatten")
    design = json.loads((work / "flat.json").read_text())
    ungate(design["modules"]["store_top"])
    (work / "ungated.json").write_text(json.dumps(design))

    yosys("""read_json ungated.json
hierarchy -top store_top
opt_clean
check -assert
write_rtlil model.il
""", work, "model")
    print(f"store model: {work / 'model.il'}")


if __name__ == "__main__":
    main()
