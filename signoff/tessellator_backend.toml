include = "signoff/tessellator_backend.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tessellator_backend/1_synth.v"
odb = "build/tessellator_backend/6_final.odb"
gds = "build/tessellator_backend/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[routing]
top_supply_layer = "M9"

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis, by placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"

[[allow]]
what = "constant_output"
names = ["apb_rdata[24]", "apb_rdata[31]", "triangle_data[470]", "triangle_data[471]", "triangle_data[472]", "triangle_data[473]", "triangle_data[474]", "triangle_data[475]", "triangle_data[476]", "triangle_data[477]", "triangle_data[478]", "triangle_data[479]", "triangle_data[480]", "triangle_data[481]", "triangle_data[482]", "triangle_data[483]", "triangle_data[484]", "triangle_data[485]", "triangle_data[486]", "triangle_data[487]", "triangle_data[488]", "triangle_data[489]", "triangle_data[490]", "triangle_data[491]", "triangle_data[492]", "triangle_data[493]", "triangle_data[494]", "triangle_data[495]", "triangle_data[496]", "triangle_data[497]", "triangle_data[498]", "triangle_data[499]", "triangle_data[500]", "triangle_data[501]", "triangle_data[502]", "triangle_data[503]", "triangle_data[504]", "triangle_data[505]", "triangle_data[506]", "triangle_data[507]", "triangle_data[508]", "triangle_data[509]", "triangle_data[510]", "triangle_data[511]"]
reason = "bits 24 and 31 read zero in every register, the ID included, and bits 470 to 511 of the triangle word are reserved and zero"

[[allow]]
what = "unread_input"
names = ["apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]", "point_data[60]", "point_data[61]", "point_data[62]", "point_data[63]", "patch_data[246]", "patch_data[247]", "patch_data[248]", "patch_data[249]", "patch_data[250]", "patch_data[251]", "patch_data[252]", "patch_data[253]", "patch_data[254]", "patch_data[255]"]
reason = "reserved fields of the point and patch formats, and write data above the 24-bit registers"

[[crossing]]
scheme = "reset"
from = ["reset_n"]
to = ["core_reset_sync.first_stage"]
reason = "the core reset pin, asynchronous, synchronized by two plain flops"

[[crossing]]
scheme = "reset"
from = ["apb_reset_n"]
to = ["apb_reset_sync.first_stage", "apb_reset_to_core.first_stage"]
reason = "the APB reset pin, asynchronous, synchronized by two plain flops in each domain, so that the core sees an APB reset while the pin is low"

[[crossing]]
scheme = "reset"
from = ["core_reset_sync.second_stage"]
reason = "the core's synchronized reset is synchronized again into the APB domain for the handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["bist_transfer.acknowledge", "bist_transfer.request", "offset_transfer.acknowledge", "offset_transfer.offset_valid", "offset_transfer.request"]
reason = "request and acknowledge of the four-phase handshakes, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["offset_transfer.held_offset"]
to = ["offset_transfer.offset_x", "offset_transfer.offset_y"]
reason = "the offset is held in the APB domain while the request is high, and taken when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["bist_transfer.request_tag"]
to = ["bist_transfer.result_tag"]
reason = "the start's tag is held with the BIST request and taken back with the result"

[[crossing]]
scheme = "qualified"
from = ["bist_transfer.result_done", "bist_transfer.result_fail", "bist_transfer.result_tag"]
to = ["registers.done_status", "registers.fail_status", "registers.bist_busy", "registers.bist_completed"]
reason = "the BIST result is held in the core domain while the acknowledge is high, and taken when the synchronized acknowledge arrives"

[[fault]]
patch = "tests/faults/inflight_generation.patch"
fails = "bench:run/test=reuse"

[[fault]]
patch = "tests/faults/forward_data_dropped.patch"
fails = "bench:run/test=reuse"

[[fault]]
patch = "tests/faults/loaded_cleared_at_last.patch"
fails = "bench:run/test=patch_order"

[[fault]]
patch = "tests/faults/bist_start_while_busy.patch"
fails = "bench:run/test=bist_fail,macro_fault=_1_.memory.high_half,macro_fault_writes=640"

[[fault]]
patch = "tests/faults/bist_done_unreset.patch"
command = "python3 tools/four_state_sim.py --work build/faults/four_state"
says = "FOUR_STATE FAIL"

[[fault]]
patch = "tests/faults/forward_block_removed.patch"
command = "python3 tools/four_state_sim.py --work build/faults/four_state_forward"
says = "FOUR_STATE FAIL"

[[fault]]
name = "slvt_over_limit"
build = "openroad -no_init -exit tests/faults/slvt_over_limit.tcl"
command = "python3 tools/slvt_share.py build/tessellator_backend/6_final.odb --work build/faults/slvt_share"
says = "is over the limit of 35%"

[[fault]]
name = "collar_extra_level"
build = "openroad -no_init -exit tests/faults/collar_extra_level.tcl"
command = "python3 tools/collar_levels.py build/tessellator_backend/6_final.odb --work build/faults/collar_levels"
says = "2 logic levels between the collar and the pin"

[[fault]]
name = "macro_rotated"
build = "openroad -no_init -exit tests/faults/macro_rotated.tcl"
command = "python3 tools/check_floorplan.py --placed build/tessellator_backend/3_3_detail_place.odb --floorplan build/tessellator_backend/2_1_floorplan.odb --settings flow/config.mk flow/scripts/*.tcl"
says = "FAIL macro_orientation"
needs = ["build/tessellator_backend/3_3_detail_place.odb", "build/tessellator_backend/2_1_floorplan.odb"]

[[fault]]
name = "bist_read_bit_low"
build = "openroad -no_init -exit tests/faults/bist_read_bit_low.tcl"
command = "python3 tools/bist_netlist_sim.py build/tessellator_backend/6_final.odb --work build/faults/bist_netlist"
says = "read of 014 gave 00000800"
release = true

[[fault]]
name = "scan_chain_cut"
build = "openroad -no_init -exit tests/faults/scan_chain_cut.tcl"
command = "python3 tools/scan_shift_sim.py build/tessellator_backend/6_final.odb --chains build/tessellator_backend/scan_chains.txt --work build/faults/scan_shift"
says = "FIGURE scan_chains_failing 1"
release = true

[[fault]]
name = "spare_group_removed"
build = "openroad -no_init -exit tests/faults/spare_group_removed.tcl"
command = "python3 tools/spare_report.py build/tessellator_backend/6_final.odb --placed build/tessellator_backend/2_6_spares.odb --work build/faults/spare_report"
says = "is missing from the final database"
needs = ["build/tessellator_backend/2_6_spares.odb"]
release = true
