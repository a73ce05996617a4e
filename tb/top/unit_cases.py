# Top-level cases of synchronization, the record ring, modes and clock monitors

COUNTER_CHECKS = []
MARKER_CHECKS = ["marker_read", "marker_number", "marker_time", "reference_losses",
                 "resync_done", "sync_rejoined", "sync_before"]
SYNC_LOST_CHECKS = (["unit_setting", "unit_response", "sync_lost_seen", "status_unsynchronized",
                     "sync_errors", "sync_flag", "unsync_latency", "sync_flow",
                     "records_complete", "output_drops"] + MARKER_CHECKS + COUNTER_CHECKS)
REJOIN_CHECKS = (["unit_setting", "unit_response", "first_segment", "marker_read_in_reset",
                  "resync_in_reset", "reference_absent", "reference_back", "resync_stale",
                  "realign", "sync_after_loss", "records_complete", "output_drops",
                  "sample_clock_quiet"]
                 + MARKER_CHECKS + COUNTER_CHECKS)
SNAPSHOT_CHECKS = ["unit_setting", "snapshot_header", "snapshot_trigger", "snapshot_samples",
                   "snapshot_number", "snapshot_divider", "snapshot_frames", "snapshot_counters",
                   "snapshot_count", "records_complete", "output_drops"] + COUNTER_CHECKS
HISTOGRAM_CHECKS = ["unit_setting", "histogram_registers", "histogram_energy",
                    "histogram_position", "histogram_clear_done", "histogram_clear",
                    "histogram_in_gap", "histogram_enable", "records_complete",
                    "output_drops"] + COUNTER_CHECKS
CLOCK_CHECKS = ["clocks_present", "clock_count", "link_back", "clock_losses",
                "output_drops"] + COUNTER_CHECKS
RING_LOSS_CHECKS = ["pause_quiet", "ring_peak", "ring_emptied", "ring_status",
                    "ring_drops"] + COUNTER_CHECKS
RING_LONG_CHECKS = ["pause_quiet", "ring_filled", "pause_backlog", "drain_time", "ring_emptied",
                    "ring_peak", "latency_after_drain",
                    "records_complete", "output_drops"] + COUNTER_CHECKS
WEIGHT_SWITCH_CHECKS = ["weight_load", "weight_commit", "weight_sets", "weight_switch_bounds",
                        "shifts_refused", "records_complete", "output_drops"] + COUNTER_CHECKS
REQUEST_ERROR_CHECKS = ["unit_response", "malformed_request", "malformed_keeps_last",
                        "sequence_after_malformed", "zero_count", "oversize_unanswered",
                        "runt_unanswered", "error_fcs_unanswered", "error_request_count",
                        "error_frames_bad", "records_complete", "output_drops"] + COUNTER_CHECKS
RECEIVE_COUNT_CHECKS = ["unit_response", "receive_link_back", "receive_requests",
                        "receive_frames_bad", "receive_pauses", "records_complete",
                        "output_drops"] + COUNTER_CHECKS
LOSS_CHECKS = ["loss_clocks", "loss_count", "loss_aligned", "loss_capture_status",
               "retrain_in_time", "outage_quiet", "other_block_flow", "loss_drops",
               "records_after_restart", "records_complete", "output_drops"] + COUNTER_CHECKS
LATENCY_CHECKS = ["unit_setting", "latency_write_in_alignment", "latency_one_value",
                  "latency_new_value"]
RX_LOSS_CHECKS = ["rx_loss_unseen", "rx_loss_pause_unseen", "rx_loss_back"]
RING_WRAP_CHECKS = ["pause_quiet", "unit_response", "ring_emptied", "ring_peak", "ring_wrapped",
                    "calibration_integrals", "records_complete", "output_drops"] + COUNTER_CHECKS
SNAPSHOT_FULL_CHECKS = ["unit_setting", "unit_response", "pause_quiet", "snapshot_header",
                        "snapshot_trigger", "snapshot_samples", "snapshot_order",
                        "snapshot_spacing", "snapshot_frames", "snapshot_counters",
                        "snapshot_count", "snapshot_drops", "snapshot_ring_wrapped",
                        "ring_emptied", "ring_peak", "records_complete",
                        "output_drops"] + COUNTER_CHECKS
LOSS_READS_CHECKS = ["unit_setting", "unit_response", "marker_read", "marker_number",
                     "marker_time", "reference_losses", "clocks_present", "clock_count",
                     "loss_refused", "loss_answered", "loss_status", "lost_reference_clocks",
                     "loss_counters", "reference_back", "loss_clock_losses",
                     "loss_sync_after"] + COUNTER_CHECKS
SCORE_ROW_CHECKS = ["unit_setting", "unit_response", "weight_load", "score_commit",
                    "first_segment", "reference_back", "realign", "sample_clock_quiet",
                    "marker_read", "marker_number", "marker_time", "reference_losses",
                    "resync_done", "score_phases", "score_kept", "score_zero",
                    "records_complete", "output_drops"] + COUNTER_CHECKS
REGISTER_CHECKS = ["unit_response", "register_values", "register_refusals", "resync_order",
                   "resync_period_kept", "address_whole", "records_complete",
                   "output_drops"] + COUNTER_CHECKS
RESET_WRITE_CHECKS = ["unit_setting", "unit_response", "clear_link_reset", "train_link_reset",
                      "clear_proc_reset", "running_restart"] + COUNTER_CHECKS
SAMPLE_PHASE_CHECKS = (["unit_setting", "unit_response", "first_segment", "reference_back",
                        "sample_clock_quiet", "sample_clock_phase", "sample_phase_moved",
                        "sync_before", "realign",
                        "records_complete", "output_drops"]
                       + MARKER_CHECKS + COUNTER_CHECKS)
ACQUIRE_CHECKS = ["unit_setting", "unit_response", "acquire_busy", "records_complete",
                  "output_drops"] + COUNTER_CHECKS
RELEASE_CHECKS = ["unit_response", "link_back", "running_restart", "release_latency",
                  "release_dropped", "release_drops", "release_identity", "release_kept",
                  "records_complete", "output_drops"] + COUNTER_CHECKS
CUT_CHECKS = ["unit_response", "link_back", "running_restart", "frame_cut", "cut_frame_place",
              "cut_frame_records", "cut_frame_sent", "cut_frame_drops", "records_complete",
              "output_drops"] + COUNTER_CHECKS
SELF_TEST_CHECKS = ["snapshot_samples",
                    "snapshot_header", "snapshot_trigger", "snapshot_number", "snapshot_divider",
                    "sync_flag", "unsync_latency", "histogram_energy", "histogram_position",
                    "histogram_clear", "clock_count", "latency_after_drain", "pause_backlog",
                    "replay_drops", "replay_balance", "replay_triggers", "replay_ring_empty",
                    "register_values", "register_refusals", "resync_order",
                    "weight_load", "weight_commit", "weight_sets", "weight_switch_bounds",
                    "malformed_request", "malformed_keeps_last", "sequence_after_malformed",
                    "zero_count", "oversize_unanswered", "runt_unanswered",
                    "error_fcs_unanswered", "error_request_count", "error_frames_bad",
                    "receive_link_back", "receive_requests", "receive_frames_bad",
                    "receive_pauses",
                    "sample_clock_width", "sample_clock_quiet", "outage_quiet",
                    "other_block_flow", "latency_one_value", "latency_new_value", "loss_clocks",
                    "loss_count", "loss_aligned", "loss_capture_status", "retrain_in_time",
                    "latency_write_in_alignment", "loss_drops", "records_after_restart",
                    "rx_loss_pause_unseen", "rx_loss_unseen", "rx_loss_back",
                    "proc_outage_aligned", "proc_outage_time",
                    "snapshot_order", "snapshot_spacing", "snapshot_drops", "ring_wrapped",
                    "snapshot_ring_wrapped", "loss_refused", "loss_answered", "loss_status",
                    "lost_reference_clocks", "loss_counters", "loss_clock_losses", "loss_sync_after",
                    "score_phases", "score_kept", "score_zero", "score_commit",
                    "resync_period_kept", "address_whole", "shifts_refused", "clear_link_reset",
                    "clear_proc_reset", "train_link_reset", "acquire_busy", "sample_clock_phase",
                    "sample_phase_moved",
                    "release_latency", "release_dropped", "release_drops", "release_identity",
                    "release_kept", "cut_frame_place", "cut_frame_records", "cut_frame_sent",
                    "cut_frame_drops"]

HISTOGRAM_PART_US = 100

# Each of the two streams of the score row case, before and after the
# reference loss
SCORE_ROW_US = 120

# The backplane sends markers at the reset value of SYNC_PERIOD, so that a
# stream longer than one period stays synchronized
MARKERS = "+marker_period=100000"
HISTOGRAM_GAP_US = 2200

# Parts of the clock loss streams, us of arrivals + flat. The flat covers
# the lane training after the loss, about 1.1 ms on the short build.
LOSS_A_PARTS = "1200+170,70+1240,60"
LOSS_B_PARTS = "1280+170,60"


def unit_cases(case_type, cases_dir):
    # Cases outside make test-top, run with run.py --units or --cases
    rate = 1.15e6
    return {**{
        "sync_lost": case_type(450, rate, 11, ["+case=sync_lost", "+first_access_edge=3",
                                               "+marker_period=2000"], SYNC_LOST_CHECKS,
                               generator=["--variant", "idle_b"]),
        "rejoin": case_type(150, rate, 12, ["+case=rejoin", "+first_access_edge=4",
                                            "+marker_period=2000"], REJOIN_CHECKS,
                            timeout_us=8000.0, generator=["--variant", "segments"]),
        "snapshot": case_type(300, rate, 14, ["+case=snapshot", "+first_access_edge=6", MARKERS,
                                              "+snapshot_divider=24"], SNAPSHOT_CHECKS,
                              generator=["--variant", "plain", "--snapshot-divider", "24"]),
        "histograms": case_type(HISTOGRAM_PART_US + HISTOGRAM_GAP_US + 100, rate, 15,
                                ["+case=histograms", "+first_access_edge=3", MARKERS,
                                 f"+part_us={HISTOGRAM_PART_US}", f"+gap_us={HISTOGRAM_GAP_US}"],
                                HISTOGRAM_CHECKS,
                                generator=["--variant", "gap", "--part-us", str(HISTOGRAM_PART_US),
                                           "--gap-us", str(HISTOGRAM_GAP_US)]),
        "clocks": case_type(250, rate, 16, ["+case=clocks", "+first_access_edge=4", MARKERS], CLOCK_CHECKS,
                            generator=["--variant", "plain"]),
        "ring_loss": case_type(250, rate, 17, ["+case=ring_loss", "+first_access_edge=5", MARKERS],
                               RING_LOSS_CHECKS, timeout_us=6000.0,
                               generator=["--variant", "plain"]),
        "registers": case_type(250, rate, 21, ["+case=registers", "+first_access_edge=5", MARKERS],
                               REGISTER_CHECKS, generator=["--variant", "plain"]),
        "weight_switch": case_type(720, rate, 22, ["+case=weight_switch", "+first_access_edge=3",
                                                   MARKERS], WEIGHT_SWITCH_CHECKS,
                                   generator=["--variant", "switch", "--fine-low", "0",
                                              "--fine-high", "16777215"]),
        "request_errors": case_type(150, rate, 23, ["+case=request_errors", "+first_access_edge=4",
                                                    MARKERS], REQUEST_ERROR_CHECKS,
                                    generator=["--variant", "plain"]),
        "receive_counts": case_type(60, rate, 24, ["+case=receive_counts", "+first_access_edge=5",
                                                   MARKERS], RECEIVE_COUNT_CHECKS,
                                    generator=["--variant", "plain"]),
        "clock_loss_a": case_type(2740, rate, 31, ["+case=clock_loss", "+first_access_edge=5",
                                                   MARKERS, "+loss_block=0", "+restart_parts",
                                                   "+latency_case"],
                                  LOSS_CHECKS + LATENCY_CHECKS, timeout_us=8000.0,
                                  generator=["--variant", "restart", "--restart-block", "a",
                                             "--parts", LOSS_A_PARTS, "--other-until-us", "1300"]),
        "clock_loss_b": case_type(1510, rate, 32, ["+case=clock_loss", "+first_access_edge=3",
                                                   MARKERS, "+loss_block=1", "+restart_parts"],
                                  LOSS_CHECKS + RX_LOSS_CHECKS, timeout_us=6000.0,
                                  generator=["--variant", "restart", "--restart-block", "b",
                                             "--parts", LOSS_B_PARTS]),
        "ring_wrap": case_type(480, rate, 22, ["+case=ring_wrap", "+first_access_edge=4", MARKERS,
                                               "+calibration"], RING_WRAP_CHECKS,
                               generator=["--variant", "plain", "--calibration"]),
        "snapshot_full": case_type(300, rate, 23, ["+case=snapshot_full", "+first_access_edge=5",
                                                   MARKERS, "+snapshot_divider=24"],
                                   SNAPSHOT_FULL_CHECKS,
                                   generator=["--variant", "plain", "--snapshot-divider", "24"]),
        "loss_reads": case_type(150, rate, 24, ["+case=loss_reads", "+first_access_edge=6",
                                                "+marker_period=2000"], LOSS_READS_CHECKS,
                                timeout_us=6000.0, generator=["--variant", "plain"]),
        "score_rows": case_type(SCORE_ROW_US, rate, 25, ["+case=score_rows", "+first_access_edge=4",
                                                     "+marker_period=2000"], SCORE_ROW_CHECKS,
                                timeout_us=8000.0,
                                generator=["--variant", "rows", "--fine-low", "0",
                                           "--fine-high", "16777215"]),
        "reset_writes": case_type(200, rate, 25, ["+case=reset_writes", "+first_access_edge=4",
                                                  MARKERS], RESET_WRITE_CHECKS,
                                  generator=["--variant", "plain"]),
        "acquire_pileup": case_type(20, rate, 26, ["+case=acquire_pileup", "+first_access_edge=5",
                                                   MARKERS], ACQUIRE_CHECKS,
                                    generator=["--variant", "burst"]),
        "sample_phase": case_type(40, rate, 27, ["+case=sample_phase", "+first_access_edge=5",
                                                 "+marker_period=2000"], SAMPLE_PHASE_CHECKS,
                                  timeout_us=8000.0, generator=["--variant", "segments"]),
        "link_stop_release": case_type(20, rate, 27, ["+case=link_stop_release",
                                                      "+first_access_edge=3", MARKERS],
                                       RELEASE_CHECKS, generator=["--variant", "pulses"]),
        "link_stop_fcs": case_type(20, rate, 28, ["+case=link_stop_fcs", "+first_access_edge=6",
                                                  MARKERS], CUT_CHECKS,
                                   generator=["--variant", "pulses"]),
        "unit_checks": case_type(150, rate, 18, ["+case=unit_checks"], must_fail=SELF_TEST_CHECKS,
                                 generator=["--variant", "plain"]),
    }, **replay_cases(case_type, cases_dir)}


def ring_long_case(case_type, pause_us, outbound_words):
    # A pause of pause_us, then a drain of about 0.3 P and live records
    duration = (1.4 * pause_us + 400.0) / 0.9
    return case_type(duration, 1.15e6, 19, ["+case=ring_long", "+first_access_edge=6", MARKERS,
                                            f"+ring_pause_us={pause_us:g}",
                                            f"+outbound_words={outbound_words}"], RING_LONG_CHECKS,
                     timeout_us=duration * 1.5 + 6000.0, generator=["--variant", "plain"])


# Replays of the outbound path cases of the protocol model. A case must
# report the checks of the steps that it holds, and no others, because a
# record lost to the reference is judged by the drop count and not by a frame.
REPLAY_CHECKS = ["unit_setting"]
REPLAY_STEP_CHECKS = {
    "expect_frame": ["replay_frame"],
    "expect_response": ["replay_response"],
    "expect_drops": ["replay_drops"],
    "expect_balance": ["replay_triggers", "replay_balance", "replay_ring_empty"],
}
REPLAY_DELAYS = 3


def replay_checks(steps):
    checks = list(REPLAY_CHECKS)
    for step, names in REPLAY_STEP_CHECKS.items():
        if any(line.split()[0] == step for line in steps):
            checks += names
    return checks


def replay_cases(case_type, cases_dir):
    cases = {}
    for path in sorted(cases_dir.glob("outbound_*.txt")):
        steps = replay_steps(path)
        checks = replay_checks(steps)
        cases["replay_" + path.stem[len("outbound_"):]] = case_type(
            20, 1.15e6, 20, ["+case=replay", "+first_access_edge=4", "+marker_period=20000"],
            checks,
            timeout_us=15000.0, generator=["--variant", "pulses"], steps=steps)
    return cases


def replay_steps(path):
    # Translate a case into bench steps, running the case once for each of
    # a few delays of its sweep, and return the lines
    steps = []
    sweep_at = None
    delays = [0]
    for number, text in enumerate(path.read_text().splitlines(), 1):
        words = text.split("#")[0].split()
        if not words or words[0] in ("source", "check", "config"):
            continue
        options = dict(word.split("=", 1) for word in words[1:] if "=" in word)
        if words[0] == "sweep":
            low, high = (int(value) for value in options["cycles"].split(".."))
            sweep_at = len(steps)
            delays = sorted({low + (high - low) * index // (REPLAY_DELAYS - 1)
                             for index in range(REPLAY_DELAYS)})
            continue
        step = replay_step(words, options, f"{path.name}:{number}")

        # A frame to lose is the first of the trigger before it, which may
        # already be on the wire when that trigger step ends
        if step == "lose_frame" and steps and steps[-1].startswith("trigger"):
            steps.insert(len(steps) - 1, step)
        else:
            steps.append(step)
    lines = []
    for delay in delays:
        lines.append("iteration")
        if sweep_at is None:
            lines += steps
        else:
            lines += steps[:sweep_at] + [f"delay {delay}"] + steps[sweep_at:]
    return lines


def replay_step(words, options, where):
    name = " ".join(word for word in words if "=" not in word)
    if name in ("pause", "resume", "lose_frame"):
        return name
    if name == "trigger":
        return f"trigger {int(options.get('count', '1'))}"
    if name in ("reference lost", "reference returns"):
        return name.replace(" ", "_")
    if name == "send":
        if options.get("op") != "none":
            raise ValueError(f"{where}: only empty requests are replayed at the top level")
        return f"send {int(options['tag'], 0)}"
    if name == "expect frame":
        return f"expect_frame {int(options['record'])} {int(options['count'])}"
    if name == "expect response":
        return "expect_response"
    if name == "expect drops":
        return f"expect_drops {int(options['value'])}"
    if name == "expect balance":
        return "expect_balance"
    raise ValueError(f"{where}: step '{name}' is not replayed at the top level")
