# trch_mux GDS compare, layer by layer

import argparse
import os
import re
import subprocess
import sys

# Layers of the interconnect, which a metal-only change may touch, by GDS layer number
METAL = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4",
         67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}
PURPOSE = {0: "drawing", 2: "pin", 4: "obstruction", 22: "fill", 25: "text"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()
    for path in (arguments.before, arguments.after):
        if not os.path.isfile(path):
            print(f"masks: FAIL, missing {path}")
            return 1

    # XOR the two layouts hierarchically
    print(f"masks: comparing {arguments.before} with {arguments.after}", flush=True)
    result = subprocess.run(["strmxor", "-u", "-n", str(arguments.threads), arguments.before, arguments.after],
                            capture_output=True, text=True)
    text = result.stdout + result.stderr
    if "Result summary" not in text and result.returncode != 0:
        print(text)
        print("masks: FAIL, the XOR did not finish")
        return 1
    if result.returncode == 0 and "Result summary" not in text:
        differences = {}
    else:
        summary = text[text.index("Result summary"):]
        differences = {}
        for layer, datatype, count in re.findall(r"^\s*(\d+)/(\d+)\s+\S+\s+(\d+)\s*/\s*\d+", summary, re.M):
            differences[(int(layer), int(datatype))] = int(count)
        rows = [line for line in summary.splitlines()[4:] if line.strip()]
        if len(rows) != len(differences):
            print(summary)
            print("masks: FAIL, unread lines in the XOR summary")
            return 1

    # Sort the changed layers into masks
    masks = {}
    for (layer, datatype), count in sorted(differences.items()):
        name = METAL.get(layer, f"layer {layer}")
        masks.setdefault(name, []).append(f"{PURPOSE.get(datatype, datatype)} {count}")
        print(f"masks: {name} ({layer}/{datatype}, {PURPOSE.get(datatype, 'other')}): {count} shapes differ")
    base = sorted(name for name in masks if name not in METAL.values())
    unchanged = [name for number, name in sorted(METAL.items(), key=lambda item: item[1]) if name not in masks]
    print(f"masks: changed {', '.join(sorted(masks)) or 'none'}")
    print(f"masks: unchanged interconnect layers {', '.join(unchanged) or 'none'}")
    if base:
        print(f"masks: FAIL, base layers changed: {', '.join(base)}")
        return 1
    print("masks: PASS, no base layer changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
