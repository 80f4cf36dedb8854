-- SIZES
const
  PORTS: 2;
  BANKS: 2;
  DEPTH: 2;             -- port queue entries, also the credits per port
  ADDRS: 2;
  TAGS: 4;
  OUTSTANDING: 4;       -- tile return queue, issue to use
  AGE_BOUND: 3;
  AGE_MAX: 7;

type
  Port: 0..PORTS-1;
  Bank: 0..BANKS-1;
  Addr: 0..ADDRS-1;
  Tag: 0..TAGS-1;
  Data: 0..BANKS*ADDRS-1;
  Count: 0..DEPTH;
  Age: 0..AGE_MAX;
  Send: 0..BANKS*ADDRS;      -- BANKS*ADDRS is no request
  Write: 0..BANKS;           -- BANKS is no builder write

  Request: record
    bank: Bank;
    addr: Addr;
    tag: Tag;
  end;

  Queue: record
    count: Count;
    entry: array [0..DEPTH-1] of Request;
  end;

  Expect: record
    count: 0..OUTSTANDING;
    entry: array [0..OUTSTANDING-1] of Request;
  end;

  PortRegister: record
    valid: boolean;
    req: Request;
  end;

  AddrStage: record
    valid: boolean;
    port: Port;
    addr: Addr;
    tag: Tag;
  end;

  DataStage: record
    valid: boolean;
    port: Port;
    data: Data;
    tag: Tag;
  end;

  Select: record
    valid: boolean;
    bank: Bank;
  end;

-- TILE SIDE
var credit: array [Port] of Count;
var request: array [Port] of PortRegister;     -- edge 0
var expect: array [Port] of Expect;

-- HUB
var queue: array [Port] of Queue;              -- edge 1
var age: array [Port] of Age;                  -- cycles the head has been refused
var creditBack: array [Port] of boolean;       -- edge 2
var pointer: array [Bank] of Port;             -- round robin, port with priority
var addrStage: array [Bank] of AddrStage;      -- edge 2
var dataStage: array [Bank] of DataStage;      -- SRAM and data register
var selectA: array [Port] of Select;           -- return mux select, follows addrStage
var selectB: array [Port] of Select;           -- follows dataStage

-- BUILDER
var wrote: array [Bank] of boolean;

function bankData(b: Bank; a: Addr): Data;
begin
  return b * ADDRS + a;
end;

-- Tags are only compared for equality, so the tile numbers a request from its oldest
-- outstanding one and restarts at 0 when it has none. This keeps the counter out of the state.
function nextTag(p: Port): Tag;
begin
  if expect[p].count = 0 then
    return 0;
  else
    return (expect[p].entry[0].tag + expect[p].count) % TAGS;
  end;
end;

function stagesFor(p: Port): 0..2*BANKS;
var n: 0..2*BANKS;
begin
  n := 0;
  for b: Bank do
    if addrStage[b].valid & addrStage[b].port = p then n := n + 1; end;
    if dataStage[b].valid & dataStage[b].port = p then n := n + 1; end;
  end;
  return n;
end;

function headWants(p: Port; b: Bank): boolean;
begin
  return queue[p].count > 0 & queue[p].entry[0].bank = b;
end;

procedure popQueue(p: Port);
begin
  for i := 0 to DEPTH - 2 do
    if i + 1 < queue[p].count then
      queue[p].entry[i] := queue[p].entry[i + 1];
    end;
  end;
  queue[p].count := queue[p].count - 1;
  undefine queue[p].entry[queue[p].count];
end;

procedure popExpect(p: Port);
begin
  for i := 0 to OUTSTANDING - 2 do
    if i + 1 < expect[p].count then
      expect[p].entry[i] := expect[p].entry[i + 1];
    end;
  end;
  expect[p].count := expect[p].count - 1;
  undefine expect[p].entry[expect[p].count];
end;

-- CLOCK
-- One rule is one clk edge. The ruleset picks what each tile sends and where the builder
-- writes in the cycle that ends at this edge. It names one send per port, so PORTS stays 2.
ruleset send0: Send; send1: Send; write: Write do
rule "clk"
  (send0 = BANKS*ADDRS | credit[0] > 0) &
  (send1 = BANKS*ADDRS | credit[1] > 0) &
  (write = BANKS | !wrote[write])
==>
var
  send: array [Port] of Send;
  sent: array [Port] of boolean;
  granted: array [Port] of boolean;
  grantBank: array [Port] of Bank;
  grantPort: array [Bank] of Port;
  bankGranted: array [Bank] of boolean;
  headBefore: array [Port] of boolean;
  p: Port;
  b: Bank;
  r: Request;
begin
  send[0] := send0;
  send[1] := send1;
  for q: Port do
    sent[q] := send[q] != BANKS*ADDRS;
  end;

  -- arbitrate
  for q: Port do
    granted[q] := false;
    undefine grantBank[q];
  end;
  for k: Bank do
    bankGranted[k] := false;
    undefine grantPort[k];
    if write != k then
      for i := 0 to PORTS - 1 do
        p := (pointer[k] + i) % PORTS;
        if !bankGranted[k] & headWants(p, k) then
          assert !granted[p] "port granted by two banks";
          bankGranted[k] := true;
          grantPort[k] := p;
          granted[p] := true;
          grantBank[p] := k;
        end;
      end;
    end;
    assert !(bankGranted[k] & write = k) "grant to the bank the builder writes";
  end;
  for q: Port do
    if granted[q] then
      assert bankGranted[grantBank[q]] & grantPort[grantBank[q]] = q "bank granted to two ports";
    end;
  end;

  -- return to tile
  for q: Port do
    if selectB[q].valid then
      b := selectB[q].bank;
      assert dataStage[b].valid & dataStage[b].port = q "return mux selects an idle bank";
      assert expect[q].count > 0 "return with nothing outstanding";
      assert dataStage[b].tag = expect[q].entry[0].tag "return out of order";
      assert dataStage[b].data = bankData(expect[q].entry[0].bank, expect[q].entry[0].addr)
        "return carries the wrong data";
      popExpect(q);
    end;
  end;

  -- bank pipeline
  for k: Bank do
    if addrStage[k].valid then
      dataStage[k].valid := true;
      dataStage[k].port := addrStage[k].port;
      dataStage[k].data := bankData(k, addrStage[k].addr);
      dataStage[k].tag := addrStage[k].tag;
    else
      undefine dataStage[k];
      dataStage[k].valid := false;
    end;

    if bankGranted[k] then
      p := grantPort[k];
      addrStage[k].valid := true;
      addrStage[k].port := p;
      addrStage[k].addr := queue[p].entry[0].addr;
      addrStage[k].tag := queue[p].entry[0].tag;
      pointer[k] := (p + 1) % PORTS;
    else
      undefine addrStage[k];
      addrStage[k].valid := false;
    end;

    wrote[k] := write = k;
  end;

  -- port registers
  for q: Port do
    selectB[q] := selectA[q];
    undefine selectA[q];
    selectA[q].valid := granted[q];
    if granted[q] then
      selectA[q].bank := grantBank[q];
    end;

    assert credit[q] + (creditBack[q] ? 1 : 0) - (sent[q] ? 1 : 0) <= DEPTH "credit over queue size";
    assert credit[q] + (creditBack[q] ? 1 : 0) - (sent[q] ? 1 : 0) >= 0 "credit negative";
    credit[q] := credit[q] + (creditBack[q] ? 1 : 0) - (sent[q] ? 1 : 0);
    creditBack[q] := granted[q];

    headBefore[q] := queue[q].count > 0;
    if granted[q] then
      popQueue(q);
    end;
    if request[q].valid then
      assert queue[q].count < DEPTH "port queue overflow";
      queue[q].entry[queue[q].count] := request[q].req;
      queue[q].count := queue[q].count + 1;
    end;
    if queue[q].count > 0 & headBefore[q] & !granted[q] then
      age[q] := (age[q] < AGE_MAX) ? age[q] + 1 : AGE_MAX;
    else
      age[q] := 0;
    end;

    undefine request[q];
    request[q].valid := sent[q];
    if sent[q] then
      r.bank := send[q] / ADDRS;
      r.addr := send[q] % ADDRS;
      r.tag := nextTag(q);
      request[q].req := r;
      assert expect[q].count < OUTSTANDING "tile return queue overflow";
      expect[q].entry[expect[q].count] := r;
      expect[q].count := expect[q].count + 1;
    end;
  end;
end;
end;

-- RESET
startstate "reset"
begin
  for q: Port do
    credit[q] := DEPTH;
    undefine request[q];
    request[q].valid := false;
    undefine expect[q];
    expect[q].count := 0;
    undefine queue[q];
    queue[q].count := 0;
    age[q] := 0;
    creditBack[q] := false;
    undefine selectA[q];
    selectA[q].valid := false;
    undefine selectB[q];
    selectB[q].valid := false;
  end;
  for k: Bank do
    pointer[k] := 0;
    undefine addrStage[k];
    addrStage[k].valid := false;
    undefine dataStage[k];
    dataStage[k].valid := false;
    wrote[k] := false;
  end;
end;

-- PROPERTIES
invariant "credits conserved"
  forall q: Port do
    credit[q] + (request[q].valid ? 1 : 0) + queue[q].count + (creditBack[q] ? 1 : 0) = DEPTH
  end;

invariant "every request in flight exactly once"
  forall q: Port do
    expect[q].count = (request[q].valid ? 1 : 0) + queue[q].count + stagesFor(q)
  end;

invariant "return mux select matches the bank pipeline"
  forall q: Port do
    forall k: Bank do
      ((addrStage[k].valid & addrStage[k].port = q) -> (selectA[q].valid & selectA[q].bank = k)) &
      ((dataStage[k].valid & dataStage[k].port = q) -> (selectB[q].valid & selectB[q].bank = k))
    end &
    (selectA[q].valid -> (addrStage[selectA[q].bank].valid & addrStage[selectA[q].bank].port = q)) &
    (selectB[q].valid -> (dataStage[selectB[q].bank].valid & dataStage[selectB[q].bank].port = q))
  end;

invariant "queue head waits at most AGE_BOUND cycles"
  forall q: Port do
    age[q] <= AGE_BOUND
  end;
