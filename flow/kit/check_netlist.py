#!/usr/bin/env python3
import re
import sys

WITHDRAWN = "fakeram_256x64"

# A cell reference starts a statement: master, optional parameters, instance name, then the pin list.
INSTANCE = re.compile(r"(?:^|;)\s*\\?(" + WITHDRAWN + r")\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_netlist.py NETLIST...")
    failed = False
    for path in sys.argv[1:]:
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            sys.exit(f"check_netlist: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        if not re.search(r"\bmodule\b", text):
            sys.exit(f"check_netlist: {path} holds no module")
        found = [match.group(2) for match in INSTANCE.finditer(text)]
        if found:
            failed = True
            print(f"check_netlist: {path} instantiates {WITHDRAWN}: {', '.join(found)}")
        else:
            print(f"check_netlist: {path} has no {WITHDRAWN}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
