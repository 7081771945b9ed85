import re
import sys

INSTANCE = re.compile(r"^\s+(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
MODULE = re.compile(r"^module\s+(\\\S+|[A-Za-z_]\w*)\s*\(")


def read_hierarchy(path):
    children = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = match.group(1)
                children[current] = []
                continue
            match = INSTANCE.match(line)
            if match and current is not None and match.group(1) not in ("assign", "module", "input", "output", "inout", "wire", "reg"):
                children[current].append((match.group(1), match.group(2)))
    return children


def find(children, top, wanted):
    stack = [(top, [])]
    while stack:
        module, path = stack.pop()
        for cell, name in reversed(children.get(module, [])):
            if wanted.search(cell.lstrip("\\")):
                return path + [name]
            if cell in children:
                stack.append((cell, path + [name]))
    return None


def top_net(path, top, name):
    declaration = re.compile(r"^\s*wire\s+(\[[^]]*\]\s*)?" + re.escape(name) + r"\s*;")
    inside = False
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                inside = match.group(1) == top
            elif inside and declaration.match(line):
                return True
    return False


def verilog_path(names):
    # An escaped identifier ends at white space, so each one is followed by a blank.
    return "dut." + ".".join(name + " " if name.startswith("\\") else name for name in names)


def main():
    netlist, top, output = sys.argv[1:4]
    children = read_hierarchy(netlist)
    if top not in children:
        sys.exit(f"no module {top} in {netlist}")
    iou = find(children, top, re.compile(r"^iou_unit\b"))
    if iou is not None:
        decision = f"{verilog_path(iou)}.decision_valid"
    elif top_net(netlist, top, "decision_valid"):
        # A flat netlist has no iou_unit; the top's own decision_valid net joins the unit to the scheduler.
        decision = "dut.decision_valid"
    else:
        sys.exit(f"no iou_unit instance and no decision_valid net in {top}")
    macro = find(children, top, re.compile(r"^fakeram7_128x64$"))
    if macro is None:
        sys.exit(f"no fakeram7_128x64 instance below {top}")
    with open(output, "w") as defines:
        defines.write(f"`define DECISION_VALID {decision}\n")
        defines.write(f"`define KEPT_ENABLE {verilog_path(macro)}.ce_in\n")
        defines.write(f"`define KEPT_WRITE {verilog_path(macro)}.we_in\n")
    print(f"probes: decision {decision}, kept list {'.'.join(macro)}")


if __name__ == "__main__":
    main()
