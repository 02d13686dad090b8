#!/usr/bin/env python3
"""Turns an output port of a flat netlist into a wire, for a check that leaves that port out."""
import re
import sys

port = sys.argv[1]
text = sys.stdin.read()
head, body = text.split(";", 1)
head = re.sub(r",\s*" + re.escape(port) + r"\b", "", head)
head = re.sub(r"\(\s*" + re.escape(port) + r"\s*,", "(", head)
body = re.sub(r"\boutput(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", body, count=1)
sys.stdout.write(head + ";" + body)
