# ------------------------------------------------------------------
# wrapper.py        Netlist that instantiates one hand-off block
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("design")
parser.add_argument("output", type=Path)
arguments = parser.parse_args()

# The header and port declarations stand at the head of the module, so
# reading stops at the first other statement.
ports = []
declarations = []
inside = False
with arguments.netlist.open() as netlist:
    for line in netlist:
        if not inside:
            match = re.match(rf"\s*module\s+{re.escape(arguments.design)}\s*\(", line)
            if match:
                inside = True
                header = line[match.end():]
                while ");" not in header:
                    header += next(netlist)
                ports = [name.strip() for name in header.split(");")[0].split(",")]
            continue
        statement = line.strip()
        if not statement:
            continue
        if re.match(r"(input|output|inout)\b", statement):
            declarations.append(statement)
        else:
            break

if not ports or len(declarations) != len(ports):
    sys.exit(f"wrapper: {len(ports)} ports and {len(declarations)} declarations "
             f"of {arguments.design} in {arguments.netlist}")

connections = ",\n".join(f"        .{name}({name})" for name in ports)
arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text(
    f"module {arguments.design}_wrapper ({', '.join(ports)});\n"
    + "".join(f"    {declaration}\n" for declaration in declarations)
    + f"\n    {arguments.design} u_block (\n{connections});\n"
    + "endmodule\n")
print(f"wrapper {arguments.design}: {len(ports)} ports")
