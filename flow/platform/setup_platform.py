#!/usr/bin/env python3
# ============================================================================
# setup_platform.py  Run-time ASAP7 platform for txdsp
# ============================================================================

import argparse
import fnmatch
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

MACROS = ["fakeram_256x128", "fakeram7_128x64"]
VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
SYNTH_VT = ["LVT", "RVT"]
SLVT_CAP = 0.32

# Cells the flow must never pick, on top of the platform's own list.
# DFFHQx4 has no scan twin, and DFFASRHQNx1 has no scan flop with an
# asynchronous reset, so both would leave holes in the chains.
EXTRA_DONT_USE = ["DFFHQx4_ASAP7_75t_*", "DFFASRHQNx1_ASAP7_75t_*"]

# Grid layers above the signal stack, resistance in kohm/um
GRID_LAYER_RC = {"M8": 8.4e-3, "M9": 8.9e-3}
SIGNAL_TOP = "M7"

CTS_BUFFERS = ["BUFx4_ASAP7_75t_L", "BUFx8_ASAP7_75t_L", "BUFx12_ASAP7_75t_L"]
CTS_ROOT = "BUFx12_ASAP7_75t_L"
HOLD_BUFFERS = ["BUFx2_ASAP7_75t_R", "BUFx3_ASAP7_75t_R"]
TIE_CELLS = {"hi": "TIEHIx1_ASAP7_75t_L H", "lo": "TIELOx1_ASAP7_75t_L L"}
TAP_CELL = "TAPCELL_ASAP7_75t_L"
# Fill goes in after routing, so it holds no decap, whose M1 shapes could
# break spacing to the wires. Each Vt has its own implant, and the placer
# needs a filler of each to close the gaps between cells of that Vt.
FILLERS = [f"{name}_ASAP7_75t_{vt}" for vt in ("L", "R", "SL") for name in ("FILLERxp5", "FILLER")]
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"

LIB_GROUPS = {
    "AO": "211120", "INVBUF": "220122", "OA": "211120",
    "SEQ": "220123", "SIMPLE": "211120",
}
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}


def lef_masters(path):
    text = path.read_text()
    return re.findall(r"^MACRO\s+(\S+)", text, flags=re.M)


def lib_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)", handle.read(), flags=re.M)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def platform_dont_use(config_text):
    patterns = []
    for line in config_text.splitlines():
        found = re.match(r"\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)", line)
        if found:
            patterns += found.group(1).split()
    return patterns


def library_file(lib_dir, group, vt, corner):
    tag = VT_TAGS[vt]
    stem = f"asap7sc7p5t_{group}_{tag}VT_{corner}_nldm_{LIB_GROUPS[group]}.lib"
    for candidate in (lib_dir / stem, lib_dir / (stem + ".gz")):
        if candidate.exists():
            return candidate
    sys.exit(f"setup_platform: no Liberty for {group} {vt} {corner} in {lib_dir}")


def write_list(path, names):
    path.write_text("".join(name + "\n" for name in names))


def tcl_list(items):
    return "[list \\\n    " + " \\\n    ".join(str(item) for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = Path(args.kit).resolve()
    out = Path(args.out).resolve()
    if not (kit / "config.mk").exists():
        sys.exit(f"setup_platform: no platform at {kit}")

    # fresh copy of the kit
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(kit, out, symlinks=False)

    # unused macro views
    for folder, suffixes in (("lef", [".lef"]), ("lib/NLDM", [".lib"]), ("verilog", [".v", ".sv"])):
        for path in (out / folder).iterdir():
            stem = path.name.split(".")[0]
            if path.suffix in suffixes and stem.startswith("fake") and stem not in MACROS:
                path.unlink()

    # multi-bit flop views are not used
    for path in list((out / "lef").glob("asap7sc7p5t_DFFHQN*")) + list((out / "lib/NLDM").glob("*_FAKE.lib")):
        path.unlink()

    # signal tracks up to M7 only
    tracks = out / "openRoad" / "make_tracks.tcl"
    kept = [line for line in tracks.read_text().splitlines()
            if not re.match(r"\s*make_tracks\s+(Pad|M8|M9)\b", line)]
    tracks.write_text("\n".join(kept) + "\n")

    # grid layer resistance
    set_rc = out / "setRC.tcl"
    text = set_rc.read_text().rstrip("\n") + "\n\n# grid layers M8 and M9\n"
    for layer, resistance in GRID_LAYER_RC.items():
        text += f"set_layer_rc -layer {layer} -resistance {resistance}\n"
    set_rc.write_text(text)

    # don't-use list
    config = out / "config.mk"
    config_text = config.read_text()
    dont_use = platform_dont_use(config_text) + EXTRA_DONT_USE
    config_text += (
        "\n# txdsp restrictions\n"
        f"export DONT_USE_CELLS        += {' '.join(EXTRA_DONT_USE)}\n"
        "export MIN_ROUTING_LAYER      = M2\n"
        f"export MAX_ROUTING_LAYER      = {SIGNAL_TOP}\n"
    )
    config.write_text(config_text)

    # cell lists
    lists = out / "txdsp"
    lists.mkdir()
    write_list(lists / "dont_use.txt", dont_use)

    masters = {}
    for vt, tag in VT_TAGS.items():
        names = lef_masters(out / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef")
        masters[vt] = [name for name in names if not matches(name, dont_use)]
        write_list(lists / f"vt_{vt.lower()}.txt", masters[vt])

    every_master = {name for names in masters.values() for name in names}
    chosen = CTS_BUFFERS + [CTS_ROOT] + HOLD_BUFFERS + [TAP_CELL] + \
        [cell.split()[0] for cell in TIE_CELLS.values()]
    missing = [name for name in chosen if name not in every_master]
    if missing:
        sys.exit(f"setup_platform: cells missing or on the don't-use list: {' '.join(missing)}")

    write_list(lists / "cts_buffers.txt", CTS_BUFFERS)
    write_list(lists / "hold_buffers.txt", HOLD_BUFFERS)
    write_list(lists / "tie.txt", TIE_CELLS.values())
    write_list(lists / "tap.txt", [TAP_CELL])
    write_list(lists / "filler.txt", FILLERS)

    # Liberty per corner, all three flavors plus the macros
    lib_dir = out / "lib" / "NLDM"
    libraries = {}
    for corner, suffix in CORNERS.items():
        files = [library_file(lib_dir, group, vt, suffix) for vt in VT_TAGS for group in LIB_GROUPS]
        files += [lib_dir / f"{macro}.lib" for macro in MACROS]
        libraries[corner] = files

    for macro in MACROS:
        if macro not in lib_cells(lib_dir / f"{macro}.lib"):
            sys.exit(f"setup_platform: {macro}.lib has no cell {macro}")

    # settings for the flow stages
    lefs = [out / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in VT_TAGS.values()]
    macro_lefs = [out / "lef" / f"{macro}.lef" for macro in MACROS]
    settings = [
        "# " + "=" * 76,
        "# platform.tcl  Generated by flow/platform/setup_platform.py, do not edit",
        "# " + "=" * 76,
        "",
        f"set platform_dir     {out}",
        f"set tech_lef         {out / 'lef' / 'asap7_tech_1x_201209.lef'}",
        f"set cell_lefs        {tcl_list(lefs)}",
        f"set macro_lefs       {tcl_list(macro_lefs)}",
        f"set macro_masters    [list {' '.join(MACROS)}]",
        f"set libs_ss          {tcl_list(libraries['ss'])}",
        f"set libs_tt          {tcl_list(libraries['tt'])}",
        f"set libs_ff          {tcl_list(libraries['ff'])}",
        f"set dont_use         [list {' '.join(dont_use)}]",
        f"set slvt_pattern     *_ASAP7_75t_SL",
        f"set slvt_cap         {SLVT_CAP}",
        f"set synth_vt         [list {' '.join(SYNTH_VT)}]",
        f"set cts_buffers      [list {' '.join(CTS_BUFFERS)}]",
        f"set cts_root         {CTS_ROOT}",
        f"set hold_buffers     [list {' '.join(HOLD_BUFFERS)}]",
        f"set tie_hi           [list {TIE_CELLS['hi']}]",
        f"set tie_lo           [list {TIE_CELLS['lo']}]",
        f"set tap_cell         {TAP_CELL}",
        f"set filler_cells     [list {' '.join(FILLERS)}]",
        f"set scan_flop        {SCAN_FLOP}",
        f"set site             asap7sc7p5t",
        f"set signal_layers    M2-{SIGNAL_TOP}",
        f"set clock_layers     M4-{SIGNAL_TOP}",
        f"set signal_top_layer {SIGNAL_TOP}",
        f"set make_tracks      {tracks}",
        f"set set_rc           {set_rc}",
        "",
    ]
    (lists / "platform.tcl").write_text("\n".join(settings))

    counts = ", ".join(f"{vt} {len(names)}" for vt, names in masters.items())
    print(f"setup_platform: {out} ({counts} usable cells, {len(dont_use)} don't-use patterns)")


if __name__ == "__main__":
    main()
