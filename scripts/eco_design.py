# trch_mux design file of a patched copy

import argparse
import json
import re

TREE = ("rtl/", "tb/", "tests/", "model/", "doc/")


def move(value, prefix):
    if isinstance(value, str):
        words = []
        for word in value.split(" "):
            key, sign, path = word.rpartition("=")
            if path.startswith(TREE):
                word = f"{key}{sign}{prefix}/{path}"
            words.append(word)
        return " ".join(words)
    if isinstance(value, list):
        return [move(item, prefix) for item in value]
    if isinstance(value, dict):
        return {key: move(item, prefix) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--design", required=True, help="the copy's design.json, rewritten in place")
    parser.add_argument("--patches", nargs="*", default=[], help="the copy's fault patches, rewritten in place")
    parser.add_argument("--lists", nargs="*", default=[], help="the copy's source lists, rewritten in place")
    arguments = parser.parse_args()
    design = json.load(open(arguments.design))
    moved = move(design, arguments.prefix.rstrip("/"))
    with open(arguments.design, "w") as out:
        json.dump(moved, out, indent=1)
        out.write("\n")
    print(f"eco design: {arguments.design} names its files under {arguments.prefix}")

    # Point the copy's fault patches at its own files
    for path in arguments.patches:
        text = open(path).read()
        text = re.sub(r"^(---|\+\+\+) ([ab])/(?=(" + "|".join(TREE) + "))", lambda match:
                      f"{match.group(1)} {match.group(2)}/{arguments.prefix.rstrip('/')}/", text, flags=re.M)
        open(path, "w").write(text)
        print(f"eco design: {path} patches files under {arguments.prefix}")

    # Point the copy's source lists at its own files, so that its bench runs with its netlist
    for path in arguments.lists:
        lines = open(path).read().splitlines()
        moved_lines = [f"{arguments.prefix.rstrip('/')}/{line}" if line.startswith(TREE) else line for line in lines]
        if moved_lines == lines:
            raise SystemExit(f"eco design: {path} names no file of the tree")
        open(path, "w").write("\n".join(moved_lines) + "\n")
        print(f"eco design: {path} lists files under {arguments.prefix}")


if __name__ == "__main__":
    main()
