include = "signoff/santee_pcd.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/santee_pcd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/santee_pcd_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the SRAM asks for 0.04 ns on its address and mask pins, which no cell drives; they are held to the design's 0.75 ns"

# Functional ports keep their budgets while the chains shift, so that no
# path is left unconstrained in that mode.
[[timing.port]]
name = "event*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "label*"
modes = ["shift"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# The chains stay connected in func, so the scan ports keep the shift budget
# (40%) of the core period there, as the SDC gives them.
[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 4.88]
output_ns = [0.0, 4.88]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin is released through a two-flop pcd_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode routes each reset pin past its synchronizers to the clears for scan, and the pins are held high while shifting"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset, released on clk, is released again on ring_clk by the two-flop u_ring_core_reset_sync, which clears the ring side of both handshakes and the ring's status copies"

# configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_req", "u_ring.status_ack"]
reason = "ring-domain toggles of the two handshakes, cleared with the core reset and left running by the ring reset, each taken into the core by a two-flop pcd_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_ack", "u_ring.status_req"]
reason = "core-domain toggles of the two handshakes, cleared with the core reset, each taken into the ring domain by a two-flop pcd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_bundle_*", "u_ring.status_bundle_*"]
reason = "each bundle loads only in the edge that toggles its request, or while the core reset clears both sides of the handshake, and the far side loads it only when the synchronized request differs from the acknowledge. The ring reset leaves both handshakes running, and no reset makes a request"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the last scan chain passes from clk to ring_clk; open while clk is low"

# the project's own checks, each planted with a bad input
[[fault]]
patch = "tests/faults/unreset_label_valid.patch"
command = "make xcheck"
says = "XCHECK FAIL"

# Mutants that survive the bench's two-state runs, each caught by a project
# check: the count saturation needs a million photons, two resets are lost
# only from an unknown start, and the bundle hold shows only inside the
# register ring.
[[fault]]
patch = "tests/faults/grower_count_wraps.patch"
command = "make units"
says = "pcd_label_grower_tb: FAIL"

[[fault]]
patch = "tests/faults/binner_input_valid_unreset.patch"
command = "make xcheck"
says = "ERROR: rtl/"

[[fault]]
patch = "tests/faults/grower_clear_addr_unreset.patch"
command = "make xcheck"
says = "XCHECK FAIL"

[[fault]]
patch = "tests/faults/ring_offset_bundle_unheld.patch"
command = "make units"
says = "configuration bundle changed while not acknowledged"

[[fault]]
patch = "tests/faults/ring_status_bundle_unheld.patch"
command = "make units"
says = "status bundle changed while not acknowledged"

# the ring side of both crossings back on the ring reset
[[fault]]
patch = "tests/faults/ring_crossing_ring_reset.patch"
command = "make units"
says = "core took a configuration bundle that changed after its request"

[[allow]]
what = "unread_input"
names = ["event0_data[10]", "event0_data[11]", "event0_data[12]", "event0_data[13]", "event0_data[14]", "event0_data[15]", "event1_data[10]", "event1_data[11]", "event1_data[12]", "event1_data[13]", "event1_data[14]", "event1_data[15]"]
reason = "flag bits 15:10 of the event word carry no meaning for this block, which reads only the discard flag (bit 9)"

# the kit's density rules, because a top's density check counts the block's
# shapes
[decks]
density = true
