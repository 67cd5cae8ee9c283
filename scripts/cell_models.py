import argparse
import re
import sys
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
FLAVOURS = ["R", "L", "SL"]


def functional(text, clock_to_q):
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)

    # flip-flops get a clock-to-output delay, so that a clock that reaches
    # its flops through buffers and gates, all without delay, still samples
    # the old data everywhere. Latches and clock gates stay without delay.
    modules = re.split(r"(?=^module\s)", text, flags=re.M)
    for index, module in enumerate(modules):
        name = re.match(r"module\s+(\w+)", module)
        if not name:
            continue
        if re.match(r"(DFF|SDF)", name.group(1)):
            module = re.sub(r"\bbuf \((QN?), ", rf"buf #({clock_to_q}) (\1, ", module)

        # the timing checks drove the delayed pins, now the pins do
        inputs = re.findall(r"^\s*input\s+([^;]*);", module, flags=re.M)
        pins = [pin.strip() for group in inputs for pin in group.split(",")]
        assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in pins
                          if re.search(rf"\bdelayed_{pin}\b", module))
        modules[index] = module.replace("endmodule", assigns + "endmodule", 1)
    return "".join(modules)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--clock-to-q", default="0.05")
    parser.add_argument("output")
    args = parser.parse_args()

    source = Path(args.platform) / "verilog" / "stdcell"
    models = []
    for name in KIT_FILES:
        path = source / name
        if not path.is_file():
            sys.exit(f"cell_models: {path} is missing")
        models.append(functional(path.read_text(), args.clock_to_q))

    # the kit models only the RVT cells, and the other flavours share their
    # function and pins, so each module is repeated under the other suffixes
    lines = ["`timescale 1ns/10ps"]
    for flavour in FLAVOURS:
        for text in models:
            lines.append(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines))
    count = sum(text.count("\nmodule ") for text in models) * len(FLAVOURS)
    print(f"cell_models: {count} cell models in {args.output}")


if __name__ == "__main__":
    main()
