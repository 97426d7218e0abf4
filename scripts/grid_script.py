#!/usr/bin/env python3
# ===========================================================================
# grid_script.py : stand-alone grid script of a hand-off set
# ===========================================================================

import argparse
import hashlib
import re
import subprocess
import sys

SETUP_LINE = "source [file join [file dirname [info script]] setup.tcl]"
LOAD_LINE = "load_stage 4_taps"
SAVE_LINE = "save_stage 5_power_grid"
MESH_LOOP = "foreach mesh $grid_meshes {"

# Names that only the flow defines, none of which may be left behind
FLOW_WORDS = ("grid_meshes", "load_stage", "save_stage", "::env", "setup.tcl", "layout_dir")


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def find_line(lines, text):
    found = [index for index, line in enumerate(lines) if line.strip() == text]
    if len(found) != 1:
        raise ValueError(f"'{text}' is found {len(found)} times in the flow script, not once")
    return found[0]


def loop_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise ValueError("the mesh loop of the flow script has no end")


def expand_meshes(loop, settings):
    # The flow's own loop runs in tclsh with add_pdn_stripe standing in, so
    # the commands written are those that the grid stage gives the tool.
    program = "\n".join([
        f"source {{{settings}}}",
        "proc add_pdn_stripe {args} { puts [linsert $args 0 add_pdn_stripe] }",
        *loop,
    ])
    result = subprocess.run(["tclsh"], input=program, capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f"the mesh loop fails in tclsh: {result.stderr.strip()}")
    commands = result.stdout.splitlines()
    if not commands or not all(line.startswith("add_pdn_stripe -grid core -layer M") for line in commands):
        raise ValueError(f"the mesh loop gives no stripe commands on {settings}")
    return commands


def body_start(lines):
    # The flow's banner and the blank line after it are left out
    for index, line in enumerate(lines):
        if not line.startswith("#"):
            return index + 1 if not line.strip() else index
    return len(lines)


def header(flow_script, settings, design):
    rule = "# " + "=" * 75
    return [
        rule,
        "# power_grid.tcl : power grid of the block on its floorplan",
        rule,
        "",
        "# Written by scripts/grid_script.py from these inputs, not to be edited:",
        f"#   {flow_script}  sha256 {sha256(flow_script)}",
        f"#   {settings}  sha256 {sha256(settings)}",
        "#",
        "# Run from the folder of the floorplan:",
        f"#   ROUTER -exit -db {design}_floorplan.odb power_grid.tcl",
        f"# which writes {design}_grid.odb there. ROUTER is the router that",
        "# wrote the floorplan, which has OpenROAD's commands. In a session,",
        f"#   set argv {{{design}_floorplan.odb GRID.odb}}; source power_grid.tcl",
        "# reads and writes the files named.",
        "",
    ]


def floorplan(design):
    rule = "# " + "-" * 75
    return [
        rule,
        "# Floorplan",
        rule,
        "",
        "# The tool takes no arguments after the script, so the floorplan is",
        "# opened with -db unless argv names it.",
        "if {[llength $::argv] > 0} {",
        "    read_db [lindex $::argv 0]",
        '} elseif {[ord::get_db_block] eq "NULL"} {',
        f'    error "power_grid.tcl: no database, open {design}_floorplan.odb with -db"',
        "}",
        f'set grid_file [expr {{[llength $::argv] > 1 ? [lindex $::argv 1] : "{design}_grid.odb"}}]',
    ]


def generate(flow_script, settings, design):
    lines = open(flow_script).read().splitlines()
    setup = find_line(lines, SETUP_LINE)
    load = find_line(lines, LOAD_LINE)
    save = find_line(lines, SAVE_LINE)
    loop = find_line(lines, MESH_LOOP)
    end = loop_end(lines, loop)
    if not setup < load < loop < end < save:
        raise ValueError("the flow script's setup, load, mesh loop and save are out of order")

    meshes = ["", f"# M8 and M9 straps of {settings}"] + expand_meshes(lines[loop:end + 1], settings)
    body = lines[body_start(lines):load] + floorplan(design) + lines[load + 1:loop] + meshes \
        + lines[end + 1:save] + ["write_db $grid_file", 'puts "Power grid: wrote $grid_file"'] + lines[save + 1:]
    body = [line for line in body if line.strip() != SETUP_LINE]
    # Blank lines where the setup line stood are not doubled
    text = re.sub(r"\n{3,}", "\n\n", "\n".join(header(flow_script, settings, design) + body).strip("\n") + "\n")

    code = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    left = [word for word in FLOW_WORDS if word in code]
    if left:
        raise ValueError(f"the script still needs the flow: {', '.join(left)}")
    return text


def main():
    parser = argparse.ArgumentParser(
        description="Writes the flow's grid stage as a script that runs alone on the hand-off's floorplan. "
                    "The M8 and M9 straps of the settings are written out, and every other line is the flow's.")
    parser.add_argument("flow_script", help="the flow's grid stage (flow/power_grid.tcl)")
    parser.add_argument("settings", help="the build's settings, which hold grid_meshes")
    parser.add_argument("--design", required=True, help="block name, for the default file names")
    args = parser.parse_args()
    try:
        sys.stdout.write(generate(args.flow_script, args.settings, args.design))
    except (OSError, ValueError) as error:
        print(f"grid_script: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
