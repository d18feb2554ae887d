#!/usr/bin/env python3
"""Write the trial copy of a metal-only ECO sign-off configuration: its [frozen] table keeps only base_layers and placement and
excepts no cell, so that a run of the frozen check alone shows that the ECO moved and changed no cell's place or base
layers without the help of the except list. Every other line is copied as it is."""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("trial_toml: usage: trial_toml.py CONFIG.toml TRIAL.toml")
    text = open(sys.argv[1]).read()
    keep = re.compile(r'^keep = \[.*\]$', re.M)
    if len(keep.findall(text)) != 1:
        sys.exit(f"trial_toml: FAIL, {sys.argv[1]} has no single keep line")
    text = keep.sub('keep = ["base_layers", "placement"]', text)
    # The except list runs from its first line to the first line that is a lone ']'; its patterns hold escaped brackets
    start = text.find('\nexcept = [')
    if start < 0 or text.find('\nexcept = [', start + 1) >= 0:
        sys.exit(f"trial_toml: FAIL, {sys.argv[1]} has no single except list")
    start += 1
    line_end = text.index('\n', start)
    if text[start:line_end].rstrip().endswith(']'):
        end = line_end + 1
    else:
        close = text.find('\n]\n', start)
        if close < 0:
            sys.exit(f"trial_toml: FAIL, the except list of {sys.argv[1]} has no closing line")
        end = close + 3
    text = text[:start] + 'except = []\n' + text[end:]
    open(sys.argv[2], 'w').write(text)
    print(f"trial_toml: {sys.argv[2]} keeps base_layers and placement with an empty except list")


main()
