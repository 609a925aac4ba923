#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import tomllib


def expand(path, variables):
    path = re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), os.environ.get(match.group(1), match.group(0))),
                  path)
    if "$" in path:
        raise ValueError(f"unknown variable in {path}")
    matches = sorted(glob.glob(path)) if any(character in path for character in "*?[") else [path]
    if not matches:
        raise ValueError(f"{path} matches no file")
    return matches


def main():
    parser = argparse.ArgumentParser(description="Print each mode of a sign-off configuration as "
                                                 "NAME=SDC[,SDC...], one a line.")
    parser.add_argument("config")
    arguments = parser.parse_args()

    try:
        with open(arguments.config, "rb") as handle:
            config = tomllib.load(handle)
        variables = {name: str(value) for name, value in config.get("vars", {}).items()}
        modes = config.get("mode", [])
        if not modes:
            raise ValueError("no [[mode]] entry")
        for mode in modes:
            files = [path for entry in mode["sdc"] for path in expand(entry, variables)]
            if not re.fullmatch(r"\w+", mode["name"]) or any("," in path or "=" in path for path in files):
                raise ValueError(f"mode {mode['name']} has a name or file that the list can't carry")
            print(f"{mode['name']}={','.join(files)}")
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"HANDOFF FAIL {arguments.config}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
