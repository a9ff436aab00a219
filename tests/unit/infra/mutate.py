import pathlib
import shutil
import sys

# name: (file, original text, mutated text, test that must fail)
MUTANTS = {
    "replay_both_phases": (
        "bfr_regs.sv",
        "assign replay_cmd_valid = replay_pending && !reg_edge;",
        "assign replay_cmd_valid = replay_pending;",
        "replay",
    ),
    "event_overwrite": (
        "bfr_regs.sv",
        "(reg_edge ? 2'd0 : pending_replay_done) + ",
        "2'd0 + ",
        "events",
    ),
    "tready_in_reset": (
        "bfr_async_fifo.sv",
        "assign wr_ready = wr_open && wr_rst_n;",
        "assign wr_ready = wr_open;",
        "mac_reset",
    ),
    "entry_gate_in_reset": (
        "bfr_async_fifo.sv",
        "      .rst_n  (1'b1),",
        "      .rst_n  (wr_rst_n),",
        "mac_reset",
    ),
    "entry_gate_any_entry": (
        "bfr_async_fifo.sv",
        "      .enable (wr_ready && wr_pointer[3:0] == 4'(entry)),",
        "      .enable (wr_ready),",
        "fifo",
    ),
    "read_pointer_kept": (
        "bfr_async_fifo.sv",
        "      rd_pointer_next = '0;",
        "      rd_pointer_next = rd_pointer;",
        "mac_reset",
    ),
}

name, directory, *sources = sys.argv[1:]
target, original, mutated, test = MUTANTS[name]
for source in sources:
    shutil.copy(source, directory)
path = pathlib.Path(directory) / target
text = path.read_text()
if original not in text:
    sys.exit(f"{name}: text to mutate not found in {target}")
path.write_text(text.replace(original, mutated))
print(test)
