#!/usr/bin/env python3
import re
import sys


def drop(text, module, port):
    header = re.compile(r"(module\s+%s\s*\()(.*?)(\)\s*;)" % re.escape(module), re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"module {module} not found")
    names = [name.strip() for name in match.group(2).split(",")]
    if port not in names:
        sys.exit(f"module {module} has no port {port}")
    names.remove(port)
    text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]

    body_end = text.find("endmodule", match.start())
    body = text[match.start():body_end]
    # the port stays as a wire, declared once
    declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?%s\s*;" % re.escape(port), re.M)
    if re.search(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?%s\s*;" % re.escape(port), body, re.M):
        body, count = declaration.subn("", body)
    else:
        body, count = declaration.subn(lambda m: f"{m.group(1)}wire {m.group(2) or ''}{port};", body)
    if count != 1:
        sys.exit(f"no single output declaration of {port} in {module}")
    return text[:match.start()] + body + text[body_end:]


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py NETLIST COPY MODULE PORT...")
    source, copy, module = sys.argv[1:4]
    text = open(source).read()
    for port in sys.argv[4:]:
        text = drop(text, module, port)
    open(copy, "w").write(text)
