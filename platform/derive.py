#!/usr/bin/env python3
"""Derive the ASAP7 platform with the metal stack cut at M7."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tempfile

# V9 and Pad stand on M9, so they leave with it. Kept, V9 would read as a via from M7 to Pad.
REMOVED_LAYERS = ("V7", "M8", "V8", "M9", "V9", "Pad")
TOP_LAYER = "M7"

# The LibreLane settings, the memory generator's inputs and the sample SDC are never read by ORFS.
SKIPPED = ("openlane", "ram", "fakeram.cfg", "constraints.sdc", "README.md")

# The kit's DRC deck checks shapes on every layer, the removed ones too, so it is linked unchanged.
# The extraction rules index metals by level, not by name; levels 8 to 10 go unused with seven routing layers.
KEPT_WITH_LAYER_NAMES = ("drc/asap7.lydrc", "rcx_patterns.rules")

OWNED = ".derived"

REMOVED_WORD = re.compile(r"(?<!\w)(%s)(?!\w)" % "|".join(REMOVED_LAYERS))


class DeriveError(Exception):
    pass


def log(text):
    print(f"derive: {text}", flush=True)


def remove_patterns(name, text, patterns):
    """Remove every match of each pattern; each one must match at least once."""
    for label, pattern in patterns:
        matches = list(re.finditer(pattern, text, flags=re.MULTILINE))
        if not matches:
            raise DeriveError(f"{name}: nothing matches '{label}', so the kit has changed; review the script")
        for match in matches:
            shown = re.search(r"<name>(.*?)</name>", match.group(0))
            summary = " ".join((shown.group(1) if shown else match.group(0)).split())
            log(f"{name}: removed {label}: {summary[:100]}")
        text = re.sub(pattern, "", text, flags=re.MULTILINE)
    return text


def check_clean(name, text, comment="#"):
    for number, line in enumerate(text.splitlines(), 1):
        code = line.split(comment, 1)[0] if comment else line
        found = REMOVED_WORD.search(code)
        if found:
            raise DeriveError(f"{name}:{number} still names {found.group(1)}: {line.strip()}")


# TECHNOLOGY LEF

def lef_blocks(text):
    """Split a LEF into (kind, name, lines) blocks; kind is None for lines between blocks."""
    blocks = []
    open_block = None
    loose = []
    for line in text.splitlines(keepends=True):
        if open_block is None:
            start = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)(?!.*;)", line)
            if start:
                if loose:
                    blocks.append((None, None, loose))
                    loose = []
                open_block = (start.group(1), start.group(2), [line])
            else:
                loose.append(line)
        else:
            open_block[2].append(line)
            if re.match(r"^END\s+%s\s*$" % re.escape(open_block[1]), line):
                blocks.append(open_block)
                open_block = None
    if open_block is not None:
        raise DeriveError(f"technology LEF: {open_block[0]} {open_block[1]} has no END")
    if loose:
        blocks.append((None, None, loose))
    return blocks


def derive_tech_lef(source, target):
    text = open(source).read()
    name = os.path.basename(source)
    kept = []
    removed = {"LAYER": [], "VIA": [], "VIARULE": []}
    drop_blank = False
    for kind, block_name, lines in lef_blocks(text):
        if kind == "LAYER" and block_name in REMOVED_LAYERS:
            drop = True
        elif kind in ("VIA", "VIARULE"):
            named = {m.group(1) for m in re.finditer(r"^\s*LAYER\s+(\S+)\s*;", "".join(lines), re.MULTILINE)}
            drop = bool(named & set(REMOVED_LAYERS))
        else:
            drop = False
        if drop:
            removed[kind].append(block_name)
            log(f"{name}: removed {kind} {block_name} ({len(lines)} lines)")
            drop_blank = True
            continue
        if drop_blank and kind is None:
            while lines and not lines[0].strip():
                lines = lines[1:]
            lines = ["\n"] + lines
        drop_blank = False
        kept.extend(lines)

    missing = [layer for layer in REMOVED_LAYERS if layer not in removed["LAYER"]]
    if missing:
        raise DeriveError(f"{name}: no LAYER block for {', '.join(missing)}, so the kit has changed; review the script")
    for kind in ("VIA", "VIARULE"):
        if not removed[kind]:
            raise DeriveError(f"{name}: no {kind} joins a removed layer, so the kit has changed; review the script")

    result = "".join(kept)
    check_clean(name, result)
    routing = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", result, re.MULTILINE)
    if not routing or routing[-1] != TOP_LAYER:
        raise DeriveError(f"{name}: the top routing layer is {routing[-1] if routing else 'missing'}, not {TOP_LAYER}")
    log(f"{name}: routing layers {' '.join(routing)}")
    with open(target, "w") as out:
        out.write(result)


# ROUTER AND PARASITICS

def derive_set_rc(source, target):
    text = open(source).read()
    text = remove_patterns("setRC.tcl", text, [
        ("V7 resistance", r"^set_layer_rc\s+-via\s+V7\b.*\n"),
        ("V8 resistance", r"^set_layer_rc\s+-via\s+V8\b.*\n"),
    ])
    check_clean("setRC.tcl", text)
    open(target, "w").write(text)


def derive_make_tracks(source, target):
    text = open(source).read()
    text = remove_patterns("make_tracks.tcl", text, [
        (f"{layer} tracks", r"^make_tracks\s+%s\s.*\n" % layer) for layer in ("Pad", "M9", "M8")
    ])
    check_clean("make_tracks.tcl", text)
    open(target, "w").write(text)


# KLAYOUT

def derive_lyt(source, target, tech_lef, cell_lefs, klayout_dir):
    text = open(source).read()
    entries = [layer + suffix for layer in ("M8", "M9") for suffix in ("", ".LABEL", ".PIN")] + ["V7", "V8", "V9"]
    patterns = [(f"layer map entry {entry}", r"'%s : [^']*';?" % re.escape(entry)) for entry in entries]
    patterns += [
        ("connection M7-V7-M8", r"^\s*<connection>M7,V7,M8</connection>\n"),
        ("connection M8-V8-M9", r"^\s*<connection>M8,V8,M9</connection>\n"),
        ("connection M9-V9-Pad", r"^\s*<connection>M9,V9,Pad</connection>\n"),
    ]
    patterns += [(f"symbol {layer}", r"^\s*<symbols>%s='[^']*'</symbols>\n" % layer)
                 for layer in ("V7", "M8", "V8", "M9", "V9")]
    text = remove_patterns("asap7.lyt", text, patterns)

    # A dangling separator would leave the layer map unreadable.
    text = re.sub(r";\)</layer-map>", ")</layer-map>", text)

    # Absolute paths, so that a DEF streamed from any folder keeps its vias.
    lefs = "".join(f"<lef-files>{path}</lef-files>" for path in [tech_lef] + cell_lefs)
    text, count = re.subn(r"<lef-files>.*?</lef-files>", lambda _: lefs, text)
    if count != 1:
        raise DeriveError(f"asap7.lyt: expected one <lef-files> element, found {count}")
    text, count = re.subn(r"<base-path>.*?</base-path>", lambda _: f"<base-path>{klayout_dir}</base-path>", text)
    if count != 1:
        raise DeriveError(f"asap7.lyt: expected one <base-path> element, found {count}")

    layer_map = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.DOTALL).group(1)
    check_clean("asap7.lyt layer map", layer_map, comment=None)
    for part in re.findall(r"<(?:connection|symbols)>(.*?)</", text):
        check_clean("asap7.lyt connectivity", part, comment=None)
    open(target, "w").write(text)


def derive_lyp(source, target):
    text = open(source).read()
    patterns = []
    for layer, number in (("V7", 75), ("M8", 80), ("V8", 85), ("M9", 90), ("V9", 95)):
        patterns.append((f"{layer} display layers",
                         r"^ <properties>\n(?:(?! </properties>)[\s\S])*?<source>%d/\d+@1</source>\n </properties>\n" % number))
    text = remove_patterns("asap7.lyp", text, patterns)
    for number, line in enumerate(text.splitlines(), 1):
        if re.search(r"<name>.*\b(%s)\b" % "|".join(REMOVED_LAYERS), line):
            raise DeriveError(f"asap7.lyp:{number} still shows a removed layer: {line.strip()}")
    open(target, "w").write(text)


# FLOW SETTINGS

def derive_config(source, target, out_dir):
    text = open(source).read()
    count = text.count("$(PLATFORM_DIR)")
    if not count:
        raise DeriveError("config.mk: no $(PLATFORM_DIR) paths, so the kit has changed; review the script")
    text = text.replace("$(PLATFORM_DIR)", out_dir)
    log(f"config.mk: {count} paths now point into {out_dir}")
    if not re.search(r"^export MAX_ROUTING_LAYER\s*\??=\s*%s\s*$" % TOP_LAYER, text, re.MULTILINE):
        raise DeriveError(f"config.mk: MAX_ROUTING_LAYER is not {TOP_LAYER}")
    check_clean("config.mk", text)
    open(target, "w").write(text)


def check_config(out_dir):
    """Expand the copied config.mk as the flow would and check that every file it names lies in the copy."""
    variables = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "LIB_FILES", "GDS_FILES", "PDN_TCL", "TAPCELL_TCL",
                 "MAKE_TRACKS", "SET_RC_TCL", "FASTROUTE_TCL", "KLAYOUT_TECH_FILE", "KLAYOUT_DRC_FILE",
                 "RCX_RULES", "PLATFORM_TCL", "LATCH_MAP_FILE", "CLKGATE_MAP_FILE", "ADDER_MAP_FILE",
                 "WC_NLDM_LIB_FILES", "BC_NLDM_LIB_FILES", "TC_NLDM_LIB_FILES", "MAX_ROUTING_LAYER"]
    printer = "".join(f"\t@echo '{name}=$({name})'\n" for name in variables)
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as makefile:
        makefile.write(f"include {out_dir}/config.mk\nshow:\n{printer}")
    try:
        result = subprocess.run(["make", "--no-print-directory", "-f", makefile.name, "show",
                                 "CORNER=WC", "ASAP7_USE_VT=LVT RVT SLVT", "PLATFORM_DIR=/nonexistent"],
                                capture_output=True, text=True)
    finally:
        os.unlink(makefile.name)
    if result.returncode:
        raise DeriveError(f"config.mk does not expand: {result.stderr.strip()}")
    files = 0
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        if name == "MAX_ROUTING_LAYER":
            if value.strip() != TOP_LAYER:
                raise DeriveError(f"config.mk gives MAX_ROUTING_LAYER={value}")
            continue
        for word in value.split():
            if not word.startswith(out_dir + "/"):
                raise DeriveError(f"config.mk: {name} names {word}, outside the copy")
            if not os.path.exists(word):
                raise DeriveError(f"config.mk: {name} names {word}, which does not exist")
            files += 1
    log(f"config.mk: {files} files named by the flow's variables exist in the copy")


# COPY

def derive(kit, out_dir):
    derived = {
        "lef/asap7_tech_1x_201209.lef": None,
        "setRC.tcl": derive_set_rc,
        "openRoad/make_tracks.tcl": derive_make_tracks,
        "KLayout/asap7.lyt": None,
        "KLayout/asap7.lyp": derive_lyp,
        "config.mk": None,
    }
    for path in derived:
        if not os.path.isfile(os.path.join(kit, path)):
            raise DeriveError(f"the kit has no {path}")

    if os.path.lexists(out_dir):
        if os.listdir(out_dir) and not os.path.exists(os.path.join(out_dir, OWNED)):
            raise DeriveError(f"{out_dir} exists and was not made by this script; remove it by hand")
        shutil.rmtree(out_dir)
    os.makedirs(out_dir)
    open(os.path.join(out_dir, OWNED), "w").close()

    linked = 0
    for root, folders, files in os.walk(kit):
        relative_root = os.path.relpath(root, kit)
        folders[:] = sorted(f for f in folders if os.path.normpath(os.path.join(relative_root, f)) not in SKIPPED)
        os.makedirs(os.path.join(out_dir, relative_root), exist_ok=True)
        for file in sorted(files):
            relative = os.path.normpath(os.path.join(relative_root, file))
            if relative in SKIPPED or relative in derived:
                continue
            os.symlink(os.path.join(root, file), os.path.join(out_dir, relative))
            linked += 1
    log(f"linked {linked} files of the kit unchanged")

    tech_lef = os.path.join(out_dir, "lef/asap7_tech_1x_201209.lef")
    derive_tech_lef(os.path.join(kit, "lef/asap7_tech_1x_201209.lef"), tech_lef)
    for path, step in derived.items():
        if step is not None:
            step(os.path.join(kit, path), os.path.join(out_dir, path))
    cell_lefs = sorted(os.path.join(out_dir, "lef", f) for f in os.listdir(os.path.join(out_dir, "lef"))
                       if re.match(r"asap7sc7p5t_28_\w+_1x_\d+a\.lef$", f))
    derive_lyt(os.path.join(kit, "KLayout/asap7.lyt"), os.path.join(out_dir, "KLayout/asap7.lyt"),
               tech_lef, cell_lefs, os.path.join(out_dir, "KLayout"))
    derive_config(os.path.join(kit, "config.mk"), os.path.join(out_dir, "config.mk"), out_dir)

    # Settings that the flow reads from the copy unchanged must not need a removed layer either.
    for root, _, files in os.walk(out_dir):
        for file in files:
            path = os.path.join(root, file)
            relative = os.path.relpath(path, out_dir)
            if not os.path.islink(path) or relative in KEPT_WITH_LAYER_NAMES:
                continue
            if file.endswith((".tcl", ".mk", ".cfg", ".sdc")):
                check_clean(relative, open(path).read())
    check_config(out_dir)

    with open(os.path.join(out_dir, "derive.sha256"), "w") as stamp:
        for path in [os.path.realpath(__file__)] + [os.path.join(kit, path) for path in derived]:
            digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
            stamp.write(f"{digest}  {path}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", default="build/platform/asap7_m7")
    args = parser.parse_args()
    kit = os.path.realpath(args.kit)
    out_dir = os.path.abspath(args.out)
    log(f"kit {kit}")
    log(f"copy {out_dir}, removing {' '.join(REMOVED_LAYERS)}")
    try:
        derive(kit, out_dir)
    except (DeriveError, OSError) as error:
        print(f"derive: ERROR: {error}", file=sys.stderr)
        return 1
    log("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
