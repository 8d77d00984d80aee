#!/usr/bin/env python3
"""Layout settings of the selected product."""
import argparse
import re
import sys


class SettingsError(Exception):
    pass


def braced(text, start, path):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise SettingsError(f"{path}: unbalanced braces after offset {start}")


def read_settings(paths):
    """The first unindented `set NAME VALUE` of each name in each file; a later file overrides an earlier one."""
    settings = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise SettingsError(f"cannot read {path}: {error.strerror}")
        seen = set()
        for match in re.finditer(r"^set (\S+)[ \t]+", text, re.M):
            name = match.group(1)
            if name in seen:
                continue
            seen.add(name)
            if text[match.end()] == "{":
                value = braced(text, match.end(), path)
            else:
                value = text[match.end():].split("\n", 1)[0].strip()
            settings[name] = value
    return settings


def setting(settings, name, paths):
    if name not in settings:
        raise SettingsError(f"{' and '.join(paths)} set no {name}")
    return settings[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", action="append", required=True, help="settings file; later files override")
    parser.add_argument("names", nargs="+")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        values = [setting(settings, name, args.settings) for name in args.names]
    except SettingsError as error:
        print(f"flow_settings: {error}", file=sys.stderr)
        return 1
    print(" ".join(values))
    return 0


if __name__ == "__main__":
    sys.exit(main())
