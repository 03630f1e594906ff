#!/usr/bin/env python3
import re
import sys


def port_declarations(netlist, module):
    declarations = []
    inside = False
    with open(netlist) as text:
        for line in text:
            if not inside:
                inside = re.match(r"\s*module\s+" + re.escape(module) + r"\b", line) is not None
                continue
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([\w$]+)\s*;", line)
            if match:
                declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"\s*(wire|\w+\s+\w+\s*\(|endmodule)", line):
                break
    return declarations


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: model_wrapper.py NETLIST MODULE OUT")
    netlist, module, out = sys.argv[1:]
    declarations = port_declarations(netlist, module)
    if not declarations:
        sys.exit(f"no ports of module {module} in {netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module {module}_wrapper ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append("")
    lines.append(f"  {module} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines.append("  );")
    lines.append("endmodule")
    with open(out, "w") as text:
        text.write("\n".join(lines) + "\n")
    print(f"{out}: {len(names)} ports of {module}")


if __name__ == "__main__":
    main()
