#!/usr/bin/env python3
import argparse
import re
import sys


class CheckError(Exception):
    pass


def remove_port(text, module, port):
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.MULTILINE)
    if not start:
        raise CheckError(f"module {module} not found")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise CheckError(f"module {module} has no endmodule")
    body = text[start.start():end]

    # PORT LIST
    header_end = body.find(");")
    header = body[:header_end]
    names = [name.strip() for name in header[header.index("(") + 1:].split(",")]
    if port not in names:
        raise CheckError(f"{module} has no port {port}")
    kept = ", ".join(name for name in names if name != port)
    header = header[:header.index("(") + 1] + kept

    # DECLARATION
    rest, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                          rf"\1wire\2{port};", body[header_end:], count=1, flags=re.MULTILINE)
    if count != 1:
        raise CheckError(f"{module} declares no output {port}")
    return text[:start.start()] + header + rest + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Turn an output of a netlist's module into an internal wire.")
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("port")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()
    try:
        with open(options.netlist) as source:
            text = remove_port(source.read(), options.module, options.port)
    except (CheckError, OSError, ValueError) as error:
        print(f"remove_port: {error}", file=sys.stderr)
        return 1
    with open(options.output, "w") as target:
        target.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
