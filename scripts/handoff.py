"""Hand-off views of one level, collected from its layout and its sign-off run."""

import argparse
import hashlib
import json
import pathlib
import shutil
import sys

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}


def digest(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="level, as rll_link")
    parser.add_argument("--layout", required=True, help="layout folder with final.def and final.gds")
    parser.add_argument("--views", required=True, help="folder of the LEF abstract and timing views")
    parser.add_argument("--signoff", required=True, help="output folder of the level's sign-off run")
    parser.add_argument("--sdc", required=True, help="constraints of the level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = pathlib.Path(args.layout)
    views = pathlib.Path(args.views)
    signoff = pathlib.Path(args.signoff)
    out = pathlib.Path(args.out)

    # The netlist and parasitics are sign-off's own, so they must come from a
    # run on this very layout.
    report = json.loads((signoff / "report.json").read_text())
    judged = {pathlib.Path(path).resolve(): value for path, value in report["inputs"].items()}
    for name in ("final.def", "final.gds"):
        if judged.get((layout / name).resolve()) != digest(layout / name):
            sys.exit(f"handoff: {args.name}: the sign-off run in {signoff} judged another {name}; run it again")

    files = {
        f"{args.name}.gds": layout / "final.gds",
        f"{args.name}.lef": views / f"{args.name}.lef",
        f"{args.name}.v": signoff / "layout" / "final.v",
        f"{args.name}.sdc": pathlib.Path(args.sdc),
    }
    for corner, view in CORNERS.items():
        files[f"{args.name}_{corner}.lib"] = views / f"{args.name}_{view}.lib"
        files[f"{args.name}_{corner}.spef"] = signoff / "parasitics" / f"{corner}.spef"
    missing = [str(source) for source in files.values() if not source.is_file()]
    if missing:
        sys.exit(f"handoff: {args.name}: missing " + " ".join(missing))

    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    lines = []
    for name, source in files.items():
        shutil.copyfile(source, out / name)
        lines.append(f"{digest(out / name)}  {name}  from {source}")
    lines.append(f"sign-off verdict: {report['verdict']}")
    (out / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff: {args.name}: {len(files)} files in {out}, sign-off verdict {report['verdict']}")


if __name__ == "__main__":
    main()
