# trch_mux GDS compare on a damaged copy

import argparse
import os
import subprocess
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # Add one Activ square to the ECO's GDS, a change of a base layer
    layout = db.Layout()
    layout.read(arguments.after)
    top = layout.top_cell()
    box = top.bbox()
    centre = box.center()
    top.shapes(layout.layer(1, 0)).insert(db.Box(centre.x, centre.y, centre.x + 1000, centre.y + 1000))
    damaged = os.path.join(arguments.work, "damaged.gds")
    layout.write(damaged)
    print(f"masks selftest: wrote {damaged} with one Activ square more", flush=True)

    # The compare must fail on it
    result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "compare_gds.py"),
                             "--before", arguments.before, "--after", damaged], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 and "base layers changed: layer 1" in result.stdout:
        print("masks selftest: PASS, the compare failed on the damaged GDS")
        return 0
    print("masks selftest: FAIL, the compare did not fail on the damaged GDS")
    return 1


if __name__ == "__main__":
    sys.exit(main())
