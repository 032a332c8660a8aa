#!/usr/bin/env python3
import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    header_end = text.index(";")
    header = text[:header_end]
    for port in ports:
        header, count = re.subn(r"\s*\b%s\b\s*,|,\s*\b%s\b(?=\s*\))" % (port, port), "", header)
        if count != 1:
            sys.exit("port %s is not in the port list of the top" % port)
    body = text[header_end:]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % port, r"\1wire\2", body, flags=re.M)
        if count != 1:
            sys.exit("port %s has no output declaration" % port)
    open(target, "w").write(header + body)


if __name__ == "__main__":
    main()
