-- Outbound record path model

const
  RECORDS : 4;
  RING : 2;
  BYPASS_DEPTH : 1;
  COMMAND_DEPTH : 2;
  DATA_DEPTH : 1;

  -- Rejected variants, each kept because it fails a check
  COUNT_AT_SDRAM_READ : 1;
  RING_BEFORE_BYPASS : 2;
  SPLIT_COMMAND_QUEUES : 3;
  TAKE_DURING_FLUSH : 4;
  COUNT_AT_FRAMING : 5;
  LOSS_BY_LEVEL : 6;
  RECORDS_BEFORE_RESPONSE : 7;
  VARIANT : 0;

type
  RecordId : 0..RECORDS - 1;
  RecordCount : 0..RECORDS;
  RingSlot : 0..RING - 1;
  RingCount : 0..RING;
  BypassCount : 0..BYPASS_DEPTH;
  CommandCount : 0..COMMAND_DEPTH;
  DataCount : 0..DATA_DEPTH;

  Where : enum { W_SOURCE, W_DECIDE, W_BYPASS, W_COMMAND, W_SDRAM, W_SDRAM_LOST,
                 W_DATA, W_MAC, W_SENT, W_WIRE_LOST, W_DROPPED };
  MacState : enum { MAC_IDLE, MAC_RECORD, MAC_RESPONSE };

  Command : record
    write : boolean;
    slot : RingSlot;
    -- Frame data for a write, and the frame expected back for a read
    id : RecordId;
  end;

var
  -- Ghost location of every record frame
  where : array [RecordId] of Where;
  produced : RecordCount;
  last_started : RecordCount;
  wire_lost_pending : RecordCount;
  ring_ghost : array [RingSlot] of RecordId;

  -- link_clk: decision stage and bypass FIFO
  decide_valid : boolean;
  decide_id : RecordId;
  bypass_length : BypassCount;
  bypass_id : array [0..BYPASS_DEPTH - 1] of RecordId;

  -- link_clk: ring pointers and counters
  stored : RingCount;
  unread : RingCount;
  reads_out : DataCount;
  write_slot : RingSlot;
  read_slot : RingSlot;
  ring_up : boolean;
  drop_count : RecordCount;
  tx_count : RecordCount;

  -- link_clk: synchronized inputs. The routing takes the pause level from
  -- a copy of the MAC's, which follows it after any number of steps.
  pause_seen : boolean;
  pause_route : boolean;
  loss_seen : boolean;

  -- link_clk: MAC and register response arbitration
  mac : MacState;
  mac_id : RecordId;
  mac_count : RecordCount;
  response_waiting : boolean;
  last_was_response : boolean;
  records_while_waiting : 0..2;

  -- Crossings between link_clk and ref_clk
  command_length : CommandCount;
  command_visible : CommandCount;
  command : array [0..COMMAND_DEPTH - 1] of Command;
  data_length : DataCount;
  data_visible : DataCount;
  data_id : array [0..DATA_DEPTH - 1] of RecordId;

  -- ref_clk and the SDRAM
  ref_running : boolean;
  loss_flag : boolean;
  sdram_live : array [RingSlot] of boolean;
  sdram_id : array [RingSlot] of RecordId;

  -- Link partner
  pause : boolean;
  rx_last : RecordCount;
  rx_accounted : RecordCount;

  faults_stopped : boolean;

function in_ring_path(w : Where) : boolean;
begin
  return w = W_COMMAND | w = W_SDRAM | w = W_SDRAM_LOST | w = W_DATA;
end;

function count_where(w : Where) : RecordCount;
var n : RecordCount;
begin
  n := 0;
  for i : RecordId do
    if where[i] = w then
      n := n + 1;
    end;
  end;
  return n;
end;

function ring_path_frames() : RecordCount;
var n : RecordCount;
begin
  n := 0;
  for i : RecordId do
    if in_ring_path(where[i]) then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure move(id : RecordId; source : Where; target : Where);
begin
  assert where[id] = source "record frame owned by two stages";
  where[id] := target;
end;

procedure pop_command();
begin
  for i : 0..COMMAND_DEPTH - 1 do
    if i + 1 < command_length then
      command[i] := command[i + 1];
    end;
  end;
  command_length := command_length - 1;
  command_visible := command_visible - 1;
  undefine command[command_length];
end;

procedure push_command(c : Command);
begin
  command[command_length] := c;
  command_length := command_length + 1;
end;

-- Initial state

startstate
begin
  for i : RecordId do
    where[i] := W_SOURCE;
  end;
  produced := 0;
  last_started := 0;
  wire_lost_pending := 0;
  undefine ring_ghost;

  decide_valid := false;
  undefine decide_id;
  bypass_length := 0;
  undefine bypass_id;

  stored := 0;
  unread := 0;
  reads_out := 0;
  write_slot := 0;
  read_slot := 0;
  ring_up := true;
  drop_count := 0;
  tx_count := 0;

  pause_seen := false;
  pause_route := false;
  loss_seen := false;

  mac := MAC_IDLE;
  undefine mac_id;
  undefine mac_count;
  response_waiting := false;
  last_was_response := false;
  records_while_waiting := 0;

  command_length := 0;
  command_visible := 0;
  undefine command;
  data_length := 0;
  data_visible := 0;
  undefine data_id;

  ref_running := true;
  loss_flag := false;
  for s : RingSlot do
    sdram_live[s] := false;
  end;
  undefine sdram_id;

  pause := false;
  rx_last := 0;
  rx_accounted := 0;

  faults_stopped := false;
end;

-- One link_clk edge. Every decision below reads the values from before the
-- edge, and the results are written back together at the end.

ruleset finish : 0..2; arrive : boolean do
  rule "link_clk edge"
    finish != 2 | !faults_stopped
  ==>
  var
    flush : boolean;
    mac_free : boolean;
    take_bypass : boolean;
    take_data : boolean;
    send_response : boolean;
    decide_leaves : boolean;
    to_bypass : boolean;
    push_write : boolean;
    push_read : boolean;
    to_ring : boolean;
    next_stored : RingCount;
    id : RecordId;
    c : Command;
  begin
    flush := loss_seen;
    take_bypass := false;
    take_data := false;
    send_response := false;
    decide_leaves := false;
    to_bypass := false;
    push_write := false;
    push_read := false;

    -- Finish the frame on the wire
    mac_free := mac = MAC_IDLE;
    if mac != MAC_IDLE & finish != 0 then
      if mac = MAC_RECORD then
        if finish = 1 then
          move(mac_id, W_MAC, W_SENT);
          assert mac_count >= rx_accounted "running count went backwards";
          assert mac_count - rx_accounted = wire_lost_pending "receiver miscounts frames lost on the wire";
          assert mac_id + 1 > rx_last "records received out of order";
          rx_last := mac_id + 1;
          rx_accounted := mac_count + 1;
          wire_lost_pending := 0;
        else
          move(mac_id, W_MAC, W_WIRE_LOST);
          wire_lost_pending := wire_lost_pending + 1;
        end;
      end;
      mac := MAC_IDLE;
      undefine mac_id;
      undefine mac_count;
      mac_free := true;
    end;

    -- Pick the next frame at the boundary
    if mac_free & !pause_seen then
      if bypass_length > 0 & (VARIANT != RING_BEFORE_BYPASS | data_visible = 0) then
        take_bypass := true;
      elsif data_visible > 0 & (!flush | VARIANT = TAKE_DURING_FLUSH) then
        take_data := true;
      end;
      if response_waiting & VARIANT != RECORDS_BEFORE_RESPONSE
         & (!last_was_response | !(take_bypass | take_data)) then
        take_bypass := false;
        take_data := false;
        send_response := true;
      elsif response_waiting & !(take_bypass | take_data) then
        send_response := true;
      end;
    end;

    -- Route the frame in the decision stage
    if decide_valid then
      to_ring := pause_route | stored != 0;
      if !to_ring then
        if bypass_length < BYPASS_DEPTH then
          to_bypass := true;
          decide_leaves := true;
        end;
      elsif flush | !ring_up | stored = RING then
        move(decide_id, W_DECIDE, W_DROPPED);
        drop_count := drop_count + 1;
        cover "full ring turns a record into a drop" !flush & ring_up;
        decide_leaves := true;
      elsif command_length < COMMAND_DEPTH then
        push_write := true;
        decide_leaves := true;
      end;
    end;

    -- Issue a read of the ring head when no write takes the command port
    if !push_write & !flush & ring_up & unread > 0 & reads_out < DATA_DEPTH & command_length < COMMAND_DEPTH then
      push_read := true;
    end;

    -- Write back the MAC
    if take_bypass then
      id := bypass_id[0];
      move(id, W_BYPASS, W_MAC);
      mac := MAC_RECORD;
      mac_id := id;
      for i : 0..BYPASS_DEPTH - 1 do
        if i + 1 < bypass_length then
          bypass_id[i] := bypass_id[i + 1];
        end;
      end;
      bypass_length := bypass_length - 1;
      undefine bypass_id[bypass_length];
    end;
    if take_data then
      cover "frame leaves the ring" true;
      id := data_id[0];
      move(id, W_DATA, W_MAC);
      mac := MAC_RECORD;
      mac_id := id;
      for i : 0..DATA_DEPTH - 1 do
        if i + 1 < data_length then
          data_id[i] := data_id[i + 1];
        end;
      end;
      data_length := data_length - 1;
      data_visible := data_visible - 1;
      undefine data_id[data_length];
      if VARIANT != COUNT_AT_SDRAM_READ then
        reads_out := reads_out - 1;
      end;
    end;
    if take_bypass | take_data then
      -- Stamp the running count as the frame starts
      if VARIANT = COUNT_AT_FRAMING then
        mac_count := mac_id;
      else
        mac_count := tx_count;
      end;
      assert mac_id + 1 > last_started "records leave out of order";
      last_started := mac_id + 1;
      tx_count := tx_count + 1;
      last_was_response := false;
      if response_waiting then
        records_while_waiting := records_while_waiting + 1;
        assert records_while_waiting <= 1 "register response waited behind two record frames";
      end;
    end;
    if send_response then
      cover "response passes between record frames of a drain" stored > 0;
      mac := MAC_RESPONSE;
      response_waiting := false;
      last_was_response := true;
      records_while_waiting := 0;
    end;

    -- Write back the ring counters
    next_stored := stored;
    if take_data & VARIANT != COUNT_AT_SDRAM_READ then
      next_stored := next_stored - 1;
    end;
    if flush then
      if VARIANT = TAKE_DURING_FLUSH then
        drop_count := drop_count + stored;
      else
        drop_count := drop_count + next_stored;
      end;
      assert next_stored = ring_path_frames() "stored count differs from the frames in the ring";
      cover "reference loss empties a loaded ring" next_stored > 0;
      for i : RecordId do
        if in_ring_path(where[i]) then
          where[i] := W_DROPPED;
        end;
      end;
      next_stored := 0;
      unread := 0;
      reads_out := 0;
      write_slot := 0;
      read_slot := 0;
      undefine ring_ghost;
      command_length := 0;
      command_visible := 0;
      undefine command;
      data_length := 0;
      data_visible := 0;
      undefine data_id;
      ring_up := false;
      loss_seen := false;
      loss_flag := false;
    end;

    if push_write then
      undefine c;
      c.write := true;
      c.slot := write_slot;
      c.id := decide_id;
      push_command(c);
      move(decide_id, W_DECIDE, W_COMMAND);
      ring_ghost[write_slot] := decide_id;
      write_slot := (write_slot + 1) % RING;
      next_stored := next_stored + 1;
      unread := unread + 1;
    end;
    if push_read then
      undefine c;
      c.write := false;
      c.slot := read_slot;
      c.id := ring_ghost[read_slot];
      push_command(c);
      read_slot := (read_slot + 1) % RING;
      unread := unread - 1;
      reads_out := reads_out + 1;
    end;
    stored := next_stored;

    -- Move the decision stage
    if to_bypass then
      move(decide_id, W_DECIDE, W_BYPASS);
      bypass_id[bypass_length] := decide_id;
      bypass_length := bypass_length + 1;
    end;
    if decide_leaves then
      decide_valid := false;
      undefine decide_id;
    end;

    -- Take the next frame from the framer
    if arrive & !decide_valid & produced < RECORDS & ref_running then
      move(produced, W_SOURCE, W_DECIDE);
      decide_valid := true;
      decide_id := produced;
      produced := produced + 1;
    end;
  end;
end;

-- One ref_clk edge serves the oldest command

rule "ref_clk edge"
  ref_running & command_visible > 0
==>
var c : Command;
begin
  c := command[0];
  pop_command();
  if c.write then
    assert !sdram_live[c.slot] "ring slot written before its frame was read";
    move(c.id, W_COMMAND, W_SDRAM);
    sdram_live[c.slot] := true;
    sdram_id[c.slot] := c.id;
  else
    assert sdram_live[c.slot] & sdram_id[c.slot] = c.id "ring read returned the wrong frame";
    assert data_length < DATA_DEPTH "read data overflows its FIFO";
    move(c.id, W_SDRAM, W_DATA);
    sdram_live[c.slot] := false;
    undefine sdram_id[c.slot];
    data_id[data_length] := c.id;
    data_length := data_length + 1;
    if VARIANT = COUNT_AT_SDRAM_READ then
      stored := stored - 1;
      reads_out := reads_out - 1;
    end;
  end;
end;

-- The second queue lets a read overtake the write ahead of it

rule "ref_clk edge serves a read first"
  VARIANT = SPLIT_COMMAND_QUEUES & ref_running & command_visible > 1 & command[0].write & !command[1].write
==>
var c : Command;
begin
  c := command[1];
  command[1] := command[0];
  command[0] := c;
  pop_command();
  assert sdram_live[c.slot] & sdram_id[c.slot] = c.id "ring read returned the wrong frame";
  assert data_length < DATA_DEPTH "read data overflows its FIFO";
  move(c.id, W_SDRAM, W_DATA);
  sdram_live[c.slot] := false;
  undefine sdram_id[c.slot];
  data_id[data_length] := c.id;
  data_length := data_length + 1;
end;

-- Crossings

rule "command pointer reaches ref_clk"
  command_visible < command_length
==>
begin
  command_visible := command_visible + 1;
end;

rule "data pointer reaches link_clk"
  data_visible < data_length
==>
begin
  data_visible := data_visible + 1;
end;

rule "pause reaches link_clk"
  pause_seen != pause
==>
begin
  pause_seen := pause;
end;

rule "pause reaches the routing"
  pause_route != pause_seen
==>
begin
  pause_route := pause_seen;
end;

rule "reference loss reaches link_clk"
  loss_flag & !loss_seen & VARIANT != LOSS_BY_LEVEL
==>
begin
  loss_seen := true;
end;

rule "reference loss sampled as a level"
  VARIANT = LOSS_BY_LEVEL & !ref_running & ring_up & !loss_seen
==>
begin
  loss_seen := true;
end;

rule "ring returns in link_clk"
  !ring_up & ref_running & !loss_flag & !loss_seen
==>
begin
  ring_up := true;
end;

-- Link partner and register engine

rule "link partner pauses"
  !faults_stopped & !pause
==>
begin
  pause := true;
end;

rule "link partner resumes"
  pause
==>
begin
  pause := false;
end;

rule "register response ready"
  !faults_stopped & !response_waiting
==>
begin
  response_waiting := true;
  records_while_waiting := 0;
end;

-- Reference loss and return

rule "reference lost"
  !faults_stopped & ref_running
==>
begin
  ref_running := false;
  loss_flag := true;
  for s : RingSlot do
    if sdram_live[s] then
      move(sdram_id[s], W_SDRAM, W_SDRAM_LOST);
    end;
    sdram_live[s] := false;
  end;
  undefine sdram_id;
end;

rule "reference returns"
  !ref_running & (!loss_flag | VARIANT = LOSS_BY_LEVEL)
==>
begin
  ref_running := true;
  if VARIANT = LOSS_BY_LEVEL then
    loss_flag := false;
  end;
end;

rule "faults stop"
  !faults_stopped
==>
begin
  faults_stopped := true;
end;

-- Properties

invariant "every trigger is a record, a drop or still in the path"
  produced = tx_count + drop_count + count_where(W_DECIDE) + count_where(W_BYPASS) + ring_path_frames();

invariant "drop count matches the dropped frames"
  drop_count = count_where(W_DROPPED);

invariant "running count matches the frames sent"
  tx_count = count_where(W_MAC) + count_where(W_SENT) + count_where(W_WIRE_LOST);

invariant "bypass never passes a stored frame"
  bypass_length = 0
    | (forall i : RecordId do in_ring_path(where[i]) -> i > bypass_id[bypass_length - 1] end);

liveness "every record leaves or is dropped once faults stop"
  faults_stopped & produced = RECORDS & mac = MAC_IDLE & !response_waiting
    & count_where(W_SENT) + count_where(W_WIRE_LOST) + count_where(W_DROPPED) = RECORDS;
