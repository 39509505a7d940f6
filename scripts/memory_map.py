# Memory map check

import re
import sys

# Window of each memory in the lane's configuration space
WINDOWS = {"microcode": 0x0000, "stream buffer 0": 0x0800, "stream buffer 1": 0x1000}
WORDS = [0, 5, 77, 127, 128, 133, 200, 255]


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as data:
            return data.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def bits(field):
    match = re.fullmatch(r"(\d+):(\d+)", field)
    if not match or int(match.group(1)) < int(match.group(2)):
        fail(f"bit range '{field}' is not HIGH:LOW")
    return int(match.group(1)), int(match.group(2))


# Read the table of one lane's macros from the document: the rows of the
# list-table that follows the line "Macros of one lane".
def read_map(path):
    text = read(path)
    at = text.find("Macros of one lane")
    if at < 0:
        fail(f"{path} has no section 'Macros of one lane'")
    table = re.search(r"\.\. list-table::.*?\n\n(.*?)(?:\n\n(?! )|\Z)", text[at:], re.S)
    if not table:
        fail(f"{path}: no list-table under 'Macros of one lane'")
    rows = []
    for row in re.split(r"^   \* - ", table.group(1), flags=re.M)[1:]:
        rows.append([re.sub(r"\s+", " ", cell).strip().strip("`") for cell in re.split(r"^     - ", row, flags=re.M)])
    header, rows = rows[0], rows[1:]
    want = ["instance", "macro", "memory", "words", "select", "bits", "macro bits"]
    if header != want:
        fail(f"{path}: the table's columns are {header}, not {want}")
    macros = []
    for cells in rows:
        if len(cells) != len(want):
            fail(f"{path}: row {cells} has {len(cells)} cells")
        row = dict(zip(want, cells))
        words = re.fullmatch(r"(\d+) to (\d+)", row["words"])
        if not words or row["memory"] not in WINDOWS:
            fail(f"{path}: cannot read row {cells}")
        row["first"], row["last"] = int(words.group(1)), int(words.group(2))
        row["high"], row["low"] = bits(row["bits"])
        row["macro high"], row["macro low"] = bits(row["macro bits"])
        if row["high"] - row["low"] != row["macro high"] - row["macro low"]:
            fail(f"{path}: {row['instance']} maps {row['bits']} onto {row['macro bits']}")
        select = re.fullmatch(r"addr\[(\d+)\] = ([01])|none", row["select"])
        if not select:
            fail(f"{path}: select '{row['select']}' of {row['instance']} is not 'addr[N] = 0 or 1' or 'none'")
        row["select bit"] = int(select.group(1)) if select.group(1) else None
        row["select value"] = int(select.group(2)) if select.group(2) else None
        macros.append(row)
    print(f"memory map: {len(macros)} macros a lane in {path}")
    return macros


# Hold the netlist's macro instances to the table.
def check_netlist(lane, top, macros):
    found = dict((name, master) for master, name in
                 re.findall(r"^\s*(fakeram\w+)\s+\\?(\S+)\s*\(", read(lane), re.M))
    listed = {row["instance"]: row["macro"] for row in macros}
    for name in sorted(set(found) | set(listed)):
        if name not in found:
            fail(f"{lane} has no instance {name}")
        if name not in listed:
            fail(f"{lane} has macro {name} ({found[name]}), which the map leaves out")
        if found[name] != listed[name]:
            fail(f"{lane}: {name} is a {found[name]}, the map says {listed[name]}")
        print(f"memory map: {name} is a {found[name]}")
    lanes = sorted(re.findall(r"^\s*slc_lane\s+\\?(\S+)\s*\(", read(top), re.M))
    if not lanes or any(not re.fullmatch(r"g_lane\[\d+\]\.u_lane", name) for name in lanes):
        fail(f"{top}: the lanes are {lanes}, not g_lane[i].u_lane")
    print(f"memory map: {len(lanes)} lanes in {top}, {len(lanes) * len(found)} macros, "
          f"from {lanes[0]}/{sorted(found)[0]} to {lanes[-1]}/{sorted(found)[-1]}")


# Write a testbench that loads every word of the list through the
# configuration port and then reads each macro's array by its instance name.
def testbench(macros, path):
    memories = list(WINDOWS)
    lines = ["// Memory map testbench of slc_lane", "", "`timescale 1ns / 1ps", "", "module map_tb;", "",
             "  reg clk = 1'b0;", "  reg rst_n = 1'b0;", "  reg cfg_req = 1'b0;", "  reg cfg_write = 1'b0;",
             "  reg [12:0] cfg_addr = 13'd0;", "  reg [31:0] cfg_wdata = 32'd0;", "  wire [31:0] cfg_rdata;",
             "  wire cfg_ack;", "  wire cfg_err;", "  integer errors = 0;", "  integer earlier;", "  integer waited;", "  reg [63:0] stored;", "",
             "  slc_lane dut (", "    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .scan_in (4'd0),",
             "    .sw_in_data (34'd0), .sw_in_valid (1'b0), .sw_out_ready (1'b1),",
             "    .bc_in_op (48'd0), .bc_in_valid (1'b0), .grp_in (2'b11), .lane_run (1'b0), .lane_id (3'd5),",
             "    .cfg_req (cfg_req), .cfg_write (cfg_write), .cfg_addr (cfg_addr), .cfg_wdata (cfg_wdata),",
             "    .cfg_rdata (cfg_rdata), .cfg_ack (cfg_ack), .cfg_err (cfg_err),",
             "    .sw_in_ready (), .sw_out_data (), .sw_out_valid (), .bc_out_op (), .bc_out_valid (),",
             "    .grp_out (), .lane_running (), .lane_irq (), .scan_out ()", "  );", "",
             "  always #5 clk = ~clk;", "",
             "  // a pattern for every memory and word",
             "  function [63:0] pattern(input integer memory, input integer word);",
             "    pattern = {8'hA0 + memory[7:0], word[7:0], ~word[7:0], 8'h5C, 8'hC3 ^ word[7:0], memory[7:0], word[7:0], 8'h96};",
             "  endfunction", "",
             "  task access(input write, input [12:0] address, input [31:0] data);", "    begin",
             "      @(negedge clk);", "      cfg_req = 1'b1;", "      cfg_write = write;", "      cfg_addr = address;",
             "      cfg_wdata = data;", "      @(negedge clk);", "      cfg_req = 1'b0;", "      waited = 0;",
             "      while (cfg_ack !== 1'b1 && waited < 20) begin", "        @(negedge clk);",
             "        waited = waited + 1;", "      end", "      if (cfg_ack !== 1'b1 || cfg_err !== 1'b0) begin",
             "        $display(\"error: access to 0x%h: ack %b, err %b\", address, cfg_ack, cfg_err);",
             "        errors = errors + 1;", "      end", "    end", "  endtask", "",
             "  task compare(input [255:0] name, input integer word, input [63:0] got, input [63:0] want);", "    begin",
             "      if (got !== want) begin",
             "        $display(\"error: %0s word %0d: %h, expected %h\", name, word, got, want);",
             "        errors = errors + 1;", "      end", "    end", "  endtask", "",
             "  initial begin", "    repeat (8) @(negedge clk);", "    rst_n = 1'b1;", "    repeat (8) @(negedge clk);",
             "    $display(\"memory map: writing %0d words into each of the %0d memories\", "
             f"{len(WORDS)}, {len(memories)});"]
    for index, memory in enumerate(memories):
        for word in WORDS:
            address = WINDOWS[memory] + 8 * word
            lines.append(f"    access(1'b1, 13'h{address:04x}, pattern({index}, {word}) >> 0);")
            lines.append(f"    access(1'b1, 13'h{address + 4:04x}, pattern({index}, {word}) >> 32);")
    lines.append("    repeat (4) @(negedge clk);")
    for row in macros:
        index = memories.index(row["memory"])
        width = row["high"] - row["low"] + 1
        for word in WORDS:
            if not row["first"] <= word <= row["last"]:
                continue
            if row["select bit"] is not None and (word >> row["select bit"] & 1) != row["select value"]:
                fail(f"word {word} of {row['instance']} is outside its select {row['select']}")
            reference = f"dut.\\{row['instance']} .mem[{word - row['first']}]"
            lines.append(f"    stored = (pattern({index}, {word}) >> {row['low']}) & ((64'd1 << {width}) - 64'd1);")
            lines.append(f"    compare(\"{row['instance']}\", {word}, {reference}[{row['macro high']}:{row['macro low']}], stored);")
    lines.append("    $display(\"memory map: every macro holds its words, %0d errors\", errors);")
    lines.append("    earlier = errors;")
    for index, memory in enumerate(memories):
        for word in WORDS:
            address = WINDOWS[memory] + 8 * word
            for half in (0, 1):
                lines.append(f"    access(1'b0, 13'h{address + 4 * half:04x}, 32'd0);")
                lines.append(f"    stored = pattern({index}, {word});")
                lines.append(f"    compare(\"{memory} read\", {word}, cfg_rdata, stored[{32 * half + 31}:{32 * half}]);")
    lines += ["    $display(\"memory map: read back through the configuration port, %0d errors\", errors - earlier);",
              "    if (errors != 0) begin", "      $error(\"memory map: %0d errors\", errors);", "    end else begin",
              "      $display(\"memory map: PASS\");", "    end", "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))
    print(f"memory map: wrote {path}")


def main():
    if len(sys.argv) != 5:
        fail("usage: memory_map.py MAP LANE_NETLIST TOP_NETLIST TESTBENCH")
    document, lane, top, bench = sys.argv[1:]
    macros = read_map(document)
    check_netlist(lane, top, macros)
    testbench(macros, bench)


main()
