#!/usr/bin/env python3
"""Write the list of kit memories that the flow reads, as make and Tcl variables."""

import argparse
import os
import pathlib
import sys

# shapes that the memory release no longer supplies
WITHDRAWN = ("fakeram7_2048x39",)

CORNERS = ("SS", "TT", "FF")


def kit_memories(platform):
    lef_dir = platform / "lef"
    lib_dir = platform / "lib" / "NLDM"
    found = {}
    for lef in sorted(lef_dir.glob("fake*.lef")):
        name = lef.stem
        lib = lib_dir / f"{name}.lib"
        if lib.is_file():
            found[name] = (lef, lib)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--output", type=pathlib.Path, required=True, help="memories.mk; memories.tcl is written beside it")
    parser.add_argument("memories", nargs="+", help="the memories that the design instantiates")
    arguments = parser.parse_args()

    released = kit_memories(arguments.platform)
    if not released:
        sys.exit(f"kit_memories: no memory with both LEF and Liberty under {arguments.platform}")
    withdrawn = sorted(name for name in released if name in WITHDRAWN)
    for name in withdrawn:
        del released[name]
        print(f"kit_memories: dropped {name} from the kit's list, since the memory release withdraws it")
    print(f"kit_memories: {len(released)} memories left in the kit's list: {' '.join(released)}")

    wrong = [name for name in arguments.memories if name in WITHDRAWN]
    if wrong:
        sys.exit(f"kit_memories: the design names withdrawn memories: {' '.join(wrong)}")
    missing = [name for name in arguments.memories if name not in released]
    if missing:
        sys.exit(f"kit_memories: not in the kit with LEF and Liberty: {' '.join(missing)}")

    lefs = [str(released[name][0]) for name in arguments.memories]
    libs = [str(released[name][1]) for name in arguments.memories]

    make = [
        f"# written by scripts/kit_memories.py from {arguments.platform}",
        f"KIT_MEMORIES = {' '.join(released)}",
        f"KIT_MEMORIES_WITHDRAWN = {' '.join(withdrawn)}",
        f"DESIGN_MEMORIES = {' '.join(arguments.memories)}",
        f"MEMORY_LEFS = {' '.join(lefs)}",
    ]
    tcl = [
        f"# written by scripts/kit_memories.py from {arguments.platform}",
        f"set kit_memories {{{' '.join(released)}}}",
        f"set kit_memories_withdrawn {{{' '.join(withdrawn)}}}",
        f"set design_memories {{{' '.join(arguments.memories)}}}",
        f"set memory_lefs {{{' '.join(lefs)}}}",
    ]
    # the kit ships one typical view of each memory, so every corner reads that file
    for corner in CORNERS:
        make.append(f"MEMORY_LIBS_{corner} = {' '.join(libs)}")
        tcl.append(f"set memory_libs_{corner.lower()} {{{' '.join(libs)}}}")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(make) + "\n")
    arguments.output.with_suffix(".tcl").write_text("\n".join(tcl) + "\n")


if __name__ == "__main__":
    main()
