# Hand-off folder and manifest

import hashlib
import os
import re
import shutil
import struct
import subprocess
import sys
import tomllib

LEVELS = [("lane", "slc_lane"), ("cluster", "slc_cluster")]
FLOW_LEVELS = {"cluster_eco": "cluster", "cluster_1200_eco": "cluster_1200", "lane_lp": "lane", "cluster_lp": "cluster",
               "lane6": "lane", "cluster6": "cluster", "lane_seq": "lane", "lane_1200_seq": "lane_1200",
               "lane_lp_seq": "lane", "lane6_seq": "lane", "cluster_seq": "cluster", "cluster_1200_seq": "cluster_1200",
               "cluster_lp_seq": "cluster", "cluster6_seq": "cluster", "lane_fill": "lane", "lane_1200_fill": "lane_1200",
               "lane_lp_fill": "lane", "lane6_fill": "lane", "cluster_fill": "cluster", "cluster_1200_fill": "cluster_1200",
               "cluster_lp_fill": "cluster", "cluster6_fill": "cluster"}
# levels whose database an ECO's last stage wrote: the tops' ECOs, the
# lanes' sequencer ECO, and the tops that keep the database of a top ECO
ECO_FINISHED = {"cluster_eco", "cluster_1200_eco", "lane_seq", "lane_1200_seq", "lane_lp_seq", "lane6_seq",
                "cluster_seq", "cluster_1200_seq", "cluster_fill", "cluster_1200_fill"}
CORNERS = ["slow", "typical", "fast"]
SRAM = "the SRAM macros' typical-only Liberty, derated 10%"
NOTES = {
    "lane": {
        "gds": "SRAM cells fakeram7_256x32 and fakeram7_128x64 empty, as the kit has no layout",
        "def": "SRAM macros by the kit's LEF",
        "lib": f"estimate: rests on {SRAM}",
    },
    "cluster": {
        "gds": "holds slc_lane's layout; SRAM cells empty",
        "def": "places slc_lane by lane/slc_lane.lef",
        "netlist": "instantiates slc_lane: lane/slc_lane.v",
        "lib": f"estimate: rests on the lane's Liberty and so on {SRAM}",
        "spef": "the top's nets; each lane takes lane/slc_lane_CORNER.spef under its instance",
    },
}

errors = []


def fail(message):
    print(f"error: {message}")
    errors.append(message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def text(path):
    with open(path, errors="replace") as data:
        return data.read()


def base(name):
    return re.sub(r"\[\d+\]$", "", name.strip("\\ "))


# Read the modes and their files from the level's sign-off configuration
# and the files it includes, and the files that the flow reads for each
# mode from its settings.
def configuration(path):
    with open(path, "rb") as data:
        settings = tomllib.load(data)
    included = settings.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        for key, value in configuration(name).items():
            if isinstance(value, list) and isinstance(settings.get(key), list):
                settings[key] = settings[key] + value
            else:
                settings.setdefault(key, value)
    return settings


def modes(folder):
    found = {mode["name"]: mode["sdc"] for mode in configuration(f"signoff/{folder}.toml").get("mode", [])}
    level = FLOW_LEVELS.get(folder, folder)
    settings = text(f"flow/{level}/config.tcl")
    for name, files in found.items():
        flow = re.findall(rf"^set sdc_{name} (\S+)", settings, re.M)
        if flow != files:
            fail(f"{folder}: sign-off reads {files} in mode {name}, the flow {flow}")
    if not found:
        fail(f"{folder}: signoff/{folder}.toml names no mode")
    return list(found)


# names that each kind of view gives its design
def gds_cells(path):
    names, references = set(), {}
    with open(path, "rb") as data:
        stream = data.read()
    at = 0
    while at + 4 <= len(stream):
        size, kind = struct.unpack(">HH", stream[at:at + 4])
        if size < 4:
            break
        if kind in (0x0606, 0x1206):
            name = stream[at + 4:at + size].rstrip(b"\0").decode()
            if kind == 0x0606:
                names.add(name)
            else:
                references[name] = references.get(name, 0) + 1
        at += size
    return names, references


def lef_pins(body):
    pins = set()
    for match in re.finditer(r"^\s*PIN\s+(\S+)", body, re.M):
        name = match.group(1)
        end = re.compile(rf"^\s*END\s+{re.escape(name)}\s*$", re.M).search(body, match.end())
        if not end:
            fail(f"LEF pin {name} has no END")
            continue
        if not re.search(r"USE\s+(POWER|GROUND)", body[match.end():end.start()]):
            pins.add(base(name))
    return pins


def liberty_pins(body):
    return {base(name) for name in re.findall(r'^\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', body, re.M)}


def netlist_module(body, top):
    match = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", body, re.M | re.S)
    if not match:
        return None, ""
    ports = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", match.group(1), re.M))
    return {base(port) for port in ports}, match.group(1)


# Hold every view to the level's design, and give the design's ports.
def check_level(level, top, files, lane_ports):
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text(files["def"]), re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text(files["def"]), re.M)
    if not re.search(rf"^DESIGN {top} ;", text(files["def"]), re.M) or not die or not units:
        fail(f"{level}: the DEF is not of {top} or has no die area")
        return set()
    width = (int(die.group(3)) - int(die.group(1))) / int(units.group(1))
    height = (int(die.group(4)) - int(die.group(2))) / int(units.group(1))

    lef = text(files["lef"])
    macro = re.search(rf"^MACRO {top}\b(.*?)^END {top}\b", lef, re.M | re.S)
    if not macro:
        fail(f"{level}: the LEF has no MACRO {top}")
        return set()
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", macro.group(1))
    if not size or abs(float(size.group(1)) - width) > 1e-3 or abs(float(size.group(2)) - height) > 1e-3:
        fail(f"{level}: the LEF's size differs from the DEF's die of {width} x {height} um")
    pins = lef_pins(macro.group(1))

    ports, body = netlist_module(text(files["netlist"]), top)
    if ports is None:
        fail(f"{level}: the netlist has no module {top}")
        return set()
    if ports != pins:
        fail(f"{level}: netlist and LEF ports differ: {sorted(ports ^ pins)[:8]}")

    for corner in CORNERS:
        for key, library in ((f"lib {corner}", f"{top}_{corner}"), (f"lib shift {corner}", f"{top}_shift_{corner}")):
            liberty = text(files[key])
            if not re.search(rf"^library \({library}\)", liberty, re.M):
                fail(f"{level}: the {key} Liberty's library is not {library}")
            cell = re.search(rf'^\s*cell \("?{top}"?\)(.*)', liberty, re.M | re.S)
            if not cell:
                fail(f"{level}: the {key} Liberty has no cell {top}")
            elif liberty_pins(cell.group(1)) != ports:
                fail(f"{level}: the {key} Liberty's pins differ from the netlist's: "
                     f"{sorted(liberty_pins(cell.group(1)) ^ ports)[:8]}")
        spef = text(files[f"spef {corner}"])[:2000]
        if f'*DESIGN "{top}"' not in spef:
            fail(f"{level}: the {corner} SPEF is not of {top}")

    for key, path in files.items():
        if key.startswith("sdc "):
            sdc = text(path)
            if not re.search(rf"^current_design {top}$", sdc, re.M):
                fail(f"{level}: {key} is not for {top}")
            stray = re.findall(r"^\s*source\b.*|-library\s+\S+|\{\w+_(?:slow|typical|fast)/", sdc, re.M)
            if stray:
                fail(f"{level}: {key} names a file or a library of the session: {stray[0]}")

    # Find every listed spare in the DEF as the same cell at the same place.
    placed = {name: (cell, x, y) for name, cell, x, y in re.findall(
        r"^\s*-\s+(spare_\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
        text(files["def"]), re.M)}
    listed = [line.split("\t") for line in text(files["spares"]).splitlines()[2:] if line.strip()]
    before = len(errors)
    scale = int(units.group(1))
    for row in listed:
        name, cell, x, y = row[0], row[1], float(row[3]), float(row[4])
        found = placed.get(name)
        if not found or found[0] != cell or abs(int(found[1]) / scale - x) > 1e-3 or abs(int(found[2]) / scale - y) > 1e-3:
            fail(f"{level}: spare {name} of the list is not placed so in the DEF")
    if not listed or len(listed) != len(placed):
        fail(f"{level}: the spare list holds {len(listed)} cells, the DEF {len(placed)}")
    if len(errors) == before:
        used = [row[0] for row in listed if row[-1] == "used"]
        print(f"handoff: {level} lists {len(listed)} spare cells, each placed so in the DEF, "
              f"{len(used)} used{': ' + ' '.join(used) if used else ''}")

    cells, references = gds_cells(files["gds"])
    if top not in cells or top in references:
        fail(f"{level}: the GDS has no top cell {top}")

    # Hold every lane that the top instantiates to the lane's own views.
    if lane_ports is not None:
        instances = re.findall(r"^\s*slc_lane\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.M | re.S)
        if not instances:
            fail(f"{level}: the netlist instantiates no slc_lane")
        before = len(errors)
        for name, connections in instances:
            used = {base(pin) for pin in re.findall(r"\.(\w+)\s*\(", connections)}
            if not used <= lane_ports:
                fail(f"{level}: {name.strip()} connects pins that slc_lane lacks: {sorted(used - lane_ports)[:8]}")
        if references.get("slc_lane", 0) != len(instances) or "slc_lane" not in cells:
            fail(f"{level}: the GDS places slc_lane {references.get('slc_lane', 0)} times, "
                 f"the netlist {len(instances)}")
        if len(errors) == before:
            print(f"handoff: {level} places {len(instances)} lanes, each on slc_lane's own pins")
    print(f"handoff: {level} views name {top}, {len(ports)} ports, die {width:.3f} x {height:.3f} um")
    return ports


def main():
    build, out = sys.argv[1], sys.argv[2]
    runs = dict(argument.split("=", 1) for argument in sys.argv[3:])

    # The top's views may come from another build folder, such as an ECO's,
    # and a level named unchanged must hand off the very files of the base
    # hand-off's manifest.
    folders = {"lane": runs.pop("lane_build", "") or "lane", "cluster": runs.pop("top", "") or "cluster"}
    release = runs.pop("release", "")
    unchanged = runs.pop("unchanged", "").split()
    base = {}
    base_path = runs.pop("base", "")
    if base_path:
        for line in text(base_path).splitlines()[2:]:
            fields = line.split("\t")
            base[fields[3]] = fields[5]
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()

    rows = []
    lane_ports = None
    for level, top in LEVELS:
        folder = f"{build}/{folders[level]}"
        database = f"{folder}/11_finish.odb"
        views = [("gds", "layout", "", f"{folder}/final.gds", f"{top}.gds", "GDS merge (flow/gds_merge.py)"),
                 ("def", "placed and routed design", "", f"{folder}/final.def", f"{top}.def",
                  "flow/eco_finish.tcl" if folders[level] in ECO_FINISHED else "flow/11_finish.tcl"),
                 ("netlist", "netlist", "", f"{folder}/final.v", f"{top}.v",
                  "flow/eco_finish.tcl" if folders[level] in ECO_FINISHED else "flow/11_finish.tcl"),
                 ("lef", "abstract", "", f"{folder}/final/{top}.lef", f"{top}.lef", "flow/12_views.tcl, slow session"),
                 ("spares", "spare cell list", "", f"{folder}/final/{top}_spares.tsv", f"{top}_spares.tsv",
                  "flow/12_spares.tcl")]
        for corner in CORNERS:
            views.append((f"lib {corner}", "timing model", corner, f"{folder}/final/{top}_{corner}.lib",
                          f"{top}_{corner}.lib", f"flow/12_views.tcl, {corner} session"))
        for corner in CORNERS:
            views.append((f"lib shift {corner}", "timing model, shift mode", corner,
                          f"{folder}/final/{top}_shift_{corner}.lib", f"{top}_shift_{corner}.lib",
                          f"flow/12_views.tcl, {corner} session in the shift mode"))
        finish = "flow/eco_finish.tcl" if folders[level] in ECO_FINISHED else "flow/11_finish.tcl"
        for corner in CORNERS:
            views.append((f"spef {corner}", "parasitics", corner, f"{folder}/final_{corner}.spef",
                          f"{top}_{corner}.spef", finish))
        for mode in modes(folders[level]):
            views.append((f"sdc {mode}", "constraints", mode, f"{folder}/final/{top}_{mode}.sdc",
                          f"{top}_{mode}.sdc", f"flow/12_sdc.tcl, {mode} session"))

        for key, _, _, path, _, _ in views:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                fail(f"{level}: {key} view {path} is missing or empty")
        if not os.path.isfile(database):
            fail(f"{level}: database {database} is missing")
        if errors:
            break
        print(f"handoff: checking the {level} views")
        ports = check_level(level, top, {key: path for key, _, _, path, _, _ in views}, lane_ports)
        if level == "lane":
            lane_ports = ports
        database_sum = sha256(database)[:16]
        run = runs.get(level) or "not named"
        before = len(errors)
        for key, view, where, path, name, writer in views:
            note = NOTES[level].get(key.split()[0], "-").replace("CORNER", where)
            if level in unchanged:
                if base.get(f"{level}/{name}") != sha256(path)[:16]:
                    fail(f"{level}: {name} differs from the base hand-off ({base.get(f'{level}/{name}', 'not in it')})")
                note = "same file as the base hand-off" + ("" if note == "-" else f"; {note}")
            rows.append([level, view, where or "-", f"{level}/{name}", str(os.path.getsize(path)), sha256(path)[:16],
                         writer, f"{database} {database_sum}", run, note])
            rows[-1].append(path)
        if level in unchanged and len(errors) == before:
            print(f"handoff: every {level} view is the same file as in {base_path}")

    if errors:
        print(f"handoff: FAIL, {len(errors)} errors")
        sys.exit(1)

    shutil.rmtree(out, ignore_errors=True)
    for level, _ in LEVELS:
        os.makedirs(f"{out}/{level}")
    for row in rows:
        shutil.copyfile(row.pop(), f"{out}/{row[3]}")
    with open(f"{out}/manifest.tsv", "w") as manifest:
        state = "with uncommitted changes" if changed else "clean"
        label = f"release {release}, " if release else ""
        manifest.write(f"# hand-off of slc_cluster and slc_lane, {label}commit {commit} ({state}), "
                       f"written by scripts/handoff.py\n")
        manifest.write("\t".join(["level", "view", "corner or mode", "file", "bytes", "sha256", "written by",
                                  "database", "run", "note"]) + "\n")
        for row in rows:
            manifest.write("\t".join(row) + "\n")
    for level, _ in LEVELS:
        if not runs.get(level):
            print(f"note: no run named for the {level}; give {level.upper()}_RUN")
    print(f"handoff: wrote {len(rows)} views and {out}/manifest.tsv")
    print("handoff: PASS")


main()
