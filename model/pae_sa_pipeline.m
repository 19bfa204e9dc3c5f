-- Cycle model of the association and replay check of one partition: the
-- association table (u_sa_table) and sequence state (u_replay), both
-- single-port with a one-cycle read, behind one arbiter. A sequence word is
-- abstracted to a version that every write-back advances, which is all the
-- ownership and lost-update checks need.

const
  ASSOCS: 2;
  CORES: 2;
  TX_MESSAGES: 3;
  RX_MESSAGES: 3;
  COMMANDS: 2;
  VERSIONS: 4;

  -- 0 is the pipeline as specified. The others put back a known fault so that
  -- make model-faults can show each check failing: 1 the transmit increment
  -- is written back without holding the tables, 2 SA_RESET does not wait for
  -- verdicts, 3 SA_RESET takes the arbiter before it drains, 4 verdicts leave
  -- in hash completion order.
  FAULT: 0;

type
  assoc_t: 0..ASSOCS-1;
  version_t: 0..VERSIONS-1;
  generation_t: 0..1;
  core_t: 0..CORES-1;
  finish_t: 0..CORES;
  order_t: 0..RX_MESSAGES;
  stage_t: 0..2;
  requester_t: enum { NOBODY, TX_DISPATCH, RX_DISPATCH, VERDICT, CONFIG };
  command_t: enum { NO_COMMAND, SA_WRITE, SA_RESET };
  pick_t: enum { PICK_NONE, PICK_TX, PICK_RX };

  sequence_word_t: record
    version: version_t;
    generation: generation_t;
  end;

  core_state_t: record
    busy: boolean;
    receive: boolean;
    assoc: assoc_t;
    generation: generation_t;
    order: order_t;
    done: boolean;
  end;

var
  -- tables
  sa_version: array [assoc_t] of generation_t;
  sequence: array [assoc_t] of sequence_word_t;

  -- arbiter and the access it holds
  owner: requester_t;
  stage: stage_t;
  held_assoc: assoc_t;
  held_version: version_t;
  held_core: core_t;

  -- posted transmit write-back, only with FAULT 1
  posted: boolean;
  posted_assoc: assoc_t;
  posted_version: version_t;
  posted_delay: 0..1;

  -- hash cores with the messages between dispatch and verdict
  cores: array [core_t] of core_state_t;

  -- configuration command
  command: command_t;
  command_assoc: assoc_t;

  -- work left and the order of receive verdicts
  tx_left: 0..TX_MESSAGES;
  rx_left: 0..RX_MESSAGES;
  commands_left: 0..COMMANDS;
  rx_dispatched: order_t;
  rx_verdicts: order_t;

procedure clear_core(var c: core_state_t);
begin
  c.busy := false;
  undefine c.receive;
  undefine c.assoc;
  undefine c.generation;
  undefine c.order;
  undefine c.done;
end;

procedure release();
begin
  owner := NOBODY;
  stage := 0;
  undefine held_assoc;
  undefine held_version;
  undefine held_core;
end;

function receive_in_flight(): boolean;
begin
  return exists c: core_t do cores[c].busy & cores[c].receive endexists;
end;

function free_core(): boolean;
begin
  return exists c: core_t do !cores[c].busy endexists;
end;

-- the receive message whose verdict may be written now
function verdict_ready(c: core_t): boolean;
begin
  if !(cores[c].busy & cores[c].receive & cores[c].done) then
    return false;
  end;
  return FAULT = 4 | cores[c].order = rx_verdicts;
end;

function drain_done(): boolean;
begin
  return FAULT = 2 | !receive_in_flight();
end;

function all_done(): boolean;
begin
  return tx_left = 0 & rx_left = 0 & commands_left = 0 & command = NO_COMMAND
       & owner = NOBODY & !posted
       & forall c: core_t do !cores[c].busy endforall;
end;

startstate "reset"
begin
  for a: assoc_t do
    sa_version[a] := 0;
    sequence[a].version := 0;
    sequence[a].generation := 0;
  end;
  owner := NOBODY;
  stage := 0;
  undefine held_assoc;
  undefine held_version;
  undefine held_core;
  posted := false;
  undefine posted_assoc;
  undefine posted_version;
  undefine posted_delay;
  for c: core_t do
    clear_core(cores[c]);
  end;
  command := NO_COMMAND;
  undefine command_assoc;
  tx_left := TX_MESSAGES;
  rx_left := RX_MESSAGES;
  commands_left := COMMANDS;
  rx_dispatched := 0;
  rx_verdicts := 0;
end;

-- One rule is one core_clk cycle. The inputs are the dispatcher's pick and
-- its association, a hash core finishing (CORES for none), the verdict's
-- replay result, and a new command from the configuration bus.
ruleset pick: pick_t; pick_assoc: assoc_t; finish: finish_t; accept: boolean;
        new_command: command_t; new_assoc: assoc_t do
  rule "cycle"
    (pick != PICK_NONE | pick_assoc = 0)
    & (new_command != NO_COMMAND | new_assoc = 0)
    & (!accept | (owner = VERDICT & stage = 2))
  ==>
  var
    sa_accesses: 0..2;
    sequence_accesses: 0..2;
    free: boolean;
    granted: boolean;
    found: boolean;
    dispatch_core: core_t;
  begin
    sa_accesses := 0;
    sequence_accesses := 0;
    free := owner = NOBODY;

    -- hash cores
    if finish < CORES & cores[finish].busy & !cores[finish].done then
      if cores[finish].receive then
        cores[finish].done := true;
      else
        clear_core(cores[finish]);
      end;
    end;

    -- posted write-back
    if posted then
      if posted_delay = 0 then
        sequence_accesses := sequence_accesses + 1;
        assert sequence[posted_assoc].version = posted_version
          "transmit write-back based on a stale read";
        sequence[posted_assoc].version := (posted_version + 1) % VERSIONS;
        posted := false;
        undefine posted_assoc;
        undefine posted_version;
        undefine posted_delay;
      else
        posted_delay := posted_delay - 1;
      end;
    end;

    -- access in progress
    if owner = TX_DISPATCH | owner = VERDICT then
      if stage = 1 then
        stage := 2;
      elsif stage = 2 then
        if owner = TX_DISPATCH then
          sequence_accesses := sequence_accesses + 1;
          assert sequence[held_assoc].version = held_version
            "transmit write-back based on a stale read";
          sequence[held_assoc].version := (held_version + 1) % VERSIONS;
        elsif accept then
          sequence_accesses := sequence_accesses + 1;
          assert sequence[held_assoc].version = held_version
            "verdict write-back based on a stale read";
          assert sequence[held_assoc].generation = cores[held_core].generation
            "verdict of a message dispatched before SA_RESET wrote sequence state";
          sequence[held_assoc].version := (held_version + 1) % VERSIONS;
        end;
        if owner = VERDICT then
          assert cores[held_core].order = rx_verdicts "verdict out of arrival order";
          rx_verdicts := rx_verdicts + 1;
          clear_core(cores[held_core]);
        end;
        release();
      else
        error "unexpected stage of a read-modify-write";
      end;
    elsif owner = CONFIG then
      -- only FAULT 3 holds the arbiter across the drain
      if command = SA_RESET & !receive_in_flight() then
        sa_accesses := sa_accesses + 1;
        sequence_accesses := sequence_accesses + 1;
        sa_version[command_assoc] := 1 - sa_version[command_assoc];
        sequence[command_assoc].version := 0;
        sequence[command_assoc].generation := 1 - sequence[command_assoc].generation;
        command := NO_COMMAND;
        undefine command_assoc;
        release();
      elsif command != SA_RESET then
        error "unexpected command holding the arbiter";
      end;
    elsif owner != NOBODY then
      error "unexpected owner of the arbiter";
    end;

    -- grant: verdict, then configuration, then dispatch
    granted := false;
    if free then
      for c: core_t do
        if !granted & verdict_ready(c) then
          owner := VERDICT;
          stage := 1;
          held_core := c;
          held_assoc := cores[c].assoc;
          sequence_accesses := sequence_accesses + 1;
          held_version := sequence[held_assoc].version;
          granted := true;
        end;
      end;

      if !granted & command = SA_WRITE then
        sa_accesses := sa_accesses + 1;
        sa_version[command_assoc] := 1 - sa_version[command_assoc];
        command := NO_COMMAND;
        undefine command_assoc;
        granted := true;
      end;

      if !granted & command = SA_RESET & FAULT = 3 then
        owner := CONFIG;
        granted := true;
      elsif !granted & command = SA_RESET & drain_done() then
        assert FAULT = 2 | !receive_in_flight() "SA_RESET while a receive message is in flight";
        sa_accesses := sa_accesses + 1;
        sequence_accesses := sequence_accesses + 1;
        sa_version[command_assoc] := 1 - sa_version[command_assoc];
        sequence[command_assoc].version := 0;
        sequence[command_assoc].generation := 1 - sequence[command_assoc].generation;
        command := NO_COMMAND;
        undefine command_assoc;
        granted := true;
      end;

      if !granted & pick != PICK_NONE & free_core() then
        found := false;
        for c: core_t do
          if !found & !cores[c].busy then
            dispatch_core := c;
            found := true;
          end;
        end;
        if pick = PICK_TX & tx_left > 0 then
          sa_accesses := sa_accesses + 1;
          sequence_accesses := sequence_accesses + 1;
          if FAULT = 1 then
            posted := true;
            posted_assoc := pick_assoc;
            posted_version := sequence[pick_assoc].version;
            posted_delay := 1;
          else
            owner := TX_DISPATCH;
            stage := 1;
            held_assoc := pick_assoc;
            held_version := sequence[pick_assoc].version;
          end;
          cores[dispatch_core].busy := true;
          cores[dispatch_core].receive := false;
          cores[dispatch_core].done := false;
          tx_left := tx_left - 1;
          granted := true;
        elsif pick = PICK_RX & rx_left > 0 & command != SA_RESET then
          sa_accesses := sa_accesses + 1;
          cores[dispatch_core].busy := true;
          cores[dispatch_core].receive := true;
          cores[dispatch_core].assoc := pick_assoc;
          cores[dispatch_core].generation := sequence[pick_assoc].generation;
          cores[dispatch_core].order := rx_dispatched;
          cores[dispatch_core].done := false;
          rx_dispatched := rx_dispatched + 1;
          rx_left := rx_left - 1;
          granted := true;
        end;
      end;
    end;

    -- one access to each single-port table in a cycle
    assert sa_accesses <= 1 "two accesses to u_sa_table in one cycle";
    assert sequence_accesses <= 1 "two accesses to u_replay in one cycle";

    -- configuration bus: one command at a time
    if new_command != NO_COMMAND & command = NO_COMMAND & commands_left > 0 then
      command := new_command;
      command_assoc := new_assoc;
      commands_left := commands_left - 1;
    end;
  end;
end;

liveness "every message and command completes" all_done();
