#!/usr/bin/env python3
"""Copy of an earlier release's RTL, taken from its commit."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MODULE = re.compile(r"\b(lzc_[a-z0-9_]+|aracari_lzc)\b")


def git_show(commit, path):
    done = subprocess.run(["git", "show", f"{commit}:{path}"], cwd=ROOT, capture_output=True, text=True)
    if done.returncode != 0:
        sys.exit(f"make_reference: {commit}:{path} is not in the repository: {done.stderr.strip()}")
    return done.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--commit", required=True, help="commit of the reference RTL")
    parser.add_argument("--out", required=True, help="folder for the copy")
    parser.add_argument("--keep-names", action="store_true",
                        help="keep the module names and the package, for a copy that stands in for rtl/")
    args = parser.parse_args()

    # Take the file list of that commit. A renamed copy leaves out the package, which both copies share.
    files = json.loads(git_show(args.commit, "design.json"))["files"]
    modules = set()
    sources = {}
    for path in files:
        if path.endswith("lzc_pkg.sv") and not args.keep_names:
            continue
        text = git_show(args.commit, path)
        sources[path] = text
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    if "aracari_lzc" not in modules:
        sys.exit(f"make_reference: no module aracari_lzc in the RTL of {args.commit}")

    # Rename every module of the copy, where it is declared and where it is instantiated
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    listed = []
    for path, text in sources.items():
        if not args.keep_names:
            text = MODULE.sub(lambda match: "ref_" + match.group(1) if match.group(1) in modules else match.group(1),
                              text)
        target = out / Path(path).name
        target.write_text(text)
        listed.append(str(target))
    (out / "files.f").write_text("\n".join(listed) + "\n")
    names = "kept" if args.keep_names else "renamed ref_*"
    print(f"make_reference: {len(listed)} files of {args.commit}, {len(modules)} modules {names}, in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
