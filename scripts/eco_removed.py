#!/usr/bin/env python3
"""Writes the cells that the eco stage removed, from its list of changes, as the [frozen] exceptions of the
eco's sign-off configuration."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", default="build/kosrae_fec_eco/final/eco_changes.txt")
    parser.add_argument("--out", default="signoff/kosrae_fec_eco.removed.toml")
    parser.add_argument("--what", default="the old next-state\n# logic of the changed registers",
                        help="what the removed cells were, for the file's header")
    args = parser.parse_args()

    removed = []
    with open(args.changes) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "removed":
                if len(words) != 3:
                    sys.exit(f"eco_removed: cannot read {line.strip()!r}")
                removed.append(words[1])
    if not removed:
        sys.exit(f"eco_removed: {args.changes} lists no removed cell")

    with open(args.out, "w") as handle:
        handle.write(f"# written by scripts/eco_removed.py from the eco stage's list of changes: {args.what}, which the eco removes\n")
        handle.write("[frozen]\nexcept = [\n")
        for name in removed:
            escaped = name.replace("\\", "\\\\").replace('"', '\\"')
            handle.write(f'  "{escaped}",\n')
        handle.write("]\n")
    print(f"{len(removed)} removed cells written to {args.out}")


if __name__ == "__main__":
    main()
