# ------------------------------------------------------------------
# crossings_fft2k.toml  Crossings and exceptions of Sorata-FFT-2K
# ------------------------------------------------------------------

# ==================================================================
# Synchronizers
# ==================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["pwr_good"]
to     = ["u_aon.u_power_seq.u_pwr_good_sync.meta"]
reason = "Power-good level of the board's load switch, which the sequencer samples on hclk."

[[crossing]]
scheme = "synchroniser"
from   = ["u_aon.u_ahb_regs.cmd_req", "u_aon.u_ahb_regs.snap_req"]
reason = "Four-phase requests of the command channel and the status snapshot. Each is a flop that holds its level until the acknowledge has been seen."

[[crossing]]
scheme = "synchroniser"
from   = ["u_aon.u_ahb_regs.tw_loaded"]
reason = "TW_LOADED level, which the slot controller reads before it starts a slot."

[[crossing]]
scheme = "synchroniser"
from   = ["u_aon.u_power_seq.seq_open"]
reason = "Open level of the sequencer (state ON), which the stream stop follows on dsp_clk."

[[crossing]]
scheme = "synchroniser"
from   = ["u_aon.u_stream_gate.data_open"]
reason = "Data clamp level of the stream stop, which tells the sequencer that the stop has completed."

[[crossing]]
scheme = "synchroniser"
from   = ["u_aon.u_stream_gate.hs_open"]
reason = "Handshake clamp level of the stream stop, which the sequencer also waits for, so that a handshake clamp left open alone is seen."

[[crossing]]
scheme = "synchroniser"
from   = ["u_sw.sw_ready", "u_sw.u_cmd_rx.cmd_ack", "u_sw.u_cmd_rx.cmd_nak", "u_sw.u_cmd_rx.snap_ack"]
reason = "SW ready level, the two command answers and the snapshot acknowledge. Each is a SW flop that reaches its first stage through one status clamp, whose enable is an hclk level."

# ==================================================================
# Busy level and root gate enable
# ==================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_sw.u_cmd_rx.cmd_busy"]
reason = "cmd_busy, the SW level that is 1 while SW holds a request or an accepted command. It reaches its hclk synchronizer through the status clamp."

[[crossing]]
scheme = "synchroniser"
from   = ["u_aon.u_power_seq.root_open"]
reason = "Open level of the root clock gate, an hclk flop that two flops on the always-clocked dsp_clk branch take before it reaches the gate's enable."

[[crossing]]
scheme = "synchroniser"
from   = ["u_aon.u_root_sync.q"]
reason = "Enable of the root clock gate as the gate sees it, taken back to hclk so that the sequencer leaves DOWN only once the SW clock has stopped."

# ==================================================================
# Qualified data
# ==================================================================

[[crossing]]
scheme = "qualified"
from   = ["u_aon.u_ahb_regs.cmd_type", "u_aon.u_ahb_regs.cmd_addr", "u_aon.u_ahb_regs.cmd_data"]
reason = "Command fields, loaded at the edge that raises cmd_req and held until cmd_ack has been seen low. SW takes them only in the cycle in which its cmd_req synchronizer first shows the request."

[[crossing]]
scheme = "qualified"
from   = ["u_sw.u_cmd_rx.snap_done_count", "u_sw.u_cmd_rx.snap_parity_count", "u_sw.u_cmd_rx.snap_frame_count",
          "u_sw.u_cmd_rx.snap_running", "u_sw.u_cmd_rx.snap_bist_busy", "u_sw.u_cmd_rx.snap_bist_done",
          "u_sw.u_cmd_rx.snap_bist_pass", "u_sw.u_cmd_rx.snap_bist_fail"]
reason = "Snapshot holding register, loaded at the edge that raises snap_ack and held until the next request. It has no reset, and AON copies it into snap_hold only while its snap_ack synchronizer shows the acknowledge and SW is powered. snap_hold reaches the mirrors three hclk edges later, and only if the fault synchronizer still shows no fault."

# ==================================================================
# Resets
# ==================================================================

[[crossing]]
scheme = "reset"
from   = ["dsp_rst_n", "u_aon.u_power_seq.supply_ok", "u_aon.u_power_seq.forced_close"]
reason = "Asserted at once and released through the SW reset synchronizer and the stream stop's own. The fault flop and the stop timeout join dsp_rst_n ahead of the stream stop's synchronizer, so they close the clamps without a dsp_clk edge, and they also clear the root gate's enable synchronizer at once, which releases on a later dsp_clk edge with D at 0. dsp_rst_n reaches that synchronizer only through its D, so it closes the root gate on dsp_clk edges."

[[crossing]]
scheme = "reset"
from   = ["u_aon.u_power_seq.root_cancel", "u_aon.u_power_seq.open_cancel"]
reason = "A request that the sequencer withdraws while its answer is not seen on hclk is cleared from its synchronizer at once: root_cancel clears the root gate's enable synchronizer, and open_cancel the stream stop's open level synchronizer, so that a request that a dsp_rst_n release took again cannot act after the power-down while dsp_clk is stopped. Each is an hclk flop that holds until its request rises again; the release meets a synchronizer whose D rises with it, so a late release costs one edge. The clamp flops behind the open level keep their own reset and close on dsp_clk edges."

# ==================================================================
# Asynchronous by design
# ==================================================================

[[crossing]]
scheme = "other"
from   = ["pwr_good"]
to     = ["u_aon.u_power_seq.supply_ok"]
reason = "The raw fall of pwr_good clears the fault flop through its asynchronous reset, so that a glitch shorter than an hclk period is recorded. The reset is gated by the armed flop alone, so it cannot glitch while pwr_good is high, and it ends with D equal to Q, because the flop is only set again by a power-up request in OFF."

[[crossing]]
scheme = "other"
from   = ["dsp_rst_n"]
modes  = ["capture"]
reason = "Under test_mode the SW and stream stop resets are dsp_rst_n alone, bypassing both reset synchronizers. The tester changes dsp_rst_n only while the clocks are stopped, and its release is timed as recovery against dsp_clk in this mode."

# ==================================================================
# Netlist structure
# ==================================================================

[[allow]]
what   = "constant_output"
names  = ["hrdata[20]", "hrdata[21]", "hrdata[22]", "hrdata[23]", "hrdata[29]", "hrdata[31]"]
reason = "These bits are 0 in the ID value 5F0F1002h of the 2K part and unused in every other register, so every read returns 0 on them."

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "The slave treats NONSEQ and SEQ alike and IDLE and BUSY alike, as an AHB-Lite slave may, so only htrans[1] is decoded."
