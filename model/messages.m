-- ============================================================================
-- messages.m
-- Coherence messages between home, RLCs and clusters
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  HOME_CLUSTERS   : 2;
  REMOTE_SOCKETS  : 1;
  REMOTE_CLUSTERS : 2;
  VALUES          : 2;
  REQUEST_DEPTH   : 1;
  RESPONSE_DEPTH  : 2;
  MEMORY_DEPTH    : 1;
  MAX_DEPTH       : 2;
  MAX_ANSWERS     : HOME_CLUSTERS + REMOTE_SOCKETS;

-- ============================================================================
-- Types
-- ============================================================================

type
  HomeCluster   : scalarset(HOME_CLUSTERS);
  Socket        : scalarset(REMOTE_SOCKETS);
  RemoteCluster : scalarset(REMOTE_CLUSTERS);
  Value         : 0 .. VALUES - 1;
  Count         : 0 .. MAX_ANSWERS;
  Class         : enum { REQUEST, RESPONSE };
  Fill          : 0 .. MAX_DEPTH;

  Command : enum { RD, RDX, UPG, WB, INTS, INV, MRD, MWR,
                   DATA, DATAX, ACK, IDATA, IACK, MDATA };

  Message : record
    command : Command;
    nack    : boolean;
    data    : Value;
  end;

  Channel : record
    slot  : array [0 .. MAX_DEPTH - 1] of Message;
    count : Fill;
  end;

  Port : array [Class] of Channel;

  -- cluster cache
  CacheState : enum { CACHE_I, CACHE_S, CACHE_M, CACHE_WB };

  Cluster : record
    state     : CacheState;
    data      : Value;
    pending   : Command;
    held      : Command;
    answered  : boolean;
  end;

  -- home directory
  DirState : enum { DIR_I, DIR_LV, DIR_LI, DIR_GV, DIR_GI };
  HomeKind : enum { HOME_READ, HOME_EXCLUSIVE, HOME_UPGRADE, HOME_EVICT };

  Agent : record
    remote  : boolean;
    cluster : HomeCluster;
    socket  : Socket;
  end;

  HomeEntry : record
    state      : DirState;
    clusters   : array [HomeCluster] of boolean;
    sockets    : array [Socket] of boolean;
    locked     : boolean;
    kind       : HomeKind;
    requester  : Agent;
    answers    : Count;
    owner      : Agent;
    ownerWrote : boolean;
    dataSent   : boolean;
    memoryRead : boolean;
  end;

  -- remote-line cache
  RlcState : enum { RLC_NOTIN, RLC_GI, RLC_GV, RLC_LV, RLC_LI };
  RlcKind  : enum { RLC_READ, RLC_EXCLUSIVE, RLC_LOCAL, RLC_INTERVENE,
                    RLC_EVICT, RLC_RECALL, RLC_WRITE_BACK };

  RlcEntry : record
    state        : RlcState;
    clusters     : array [RemoteCluster] of boolean;
    data         : Value;
    locked       : boolean;
    kind         : RlcKind;
    requester    : RemoteCluster;
    request      : Command;
    grant        : Command;
    owner        : RemoteCluster;
    answers      : Count;
    homeNack     : boolean;
    lineValid    : boolean;
    lineData     : Value;
    intervention : Command;
    deferred     : Command;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  home           : HomeEntry;
  memory         : Value;
  latest         : Value;
  homeClusters   : array [HomeCluster] of Cluster;
  rlc            : array [Socket] of RlcEntry;
  remoteClusters : array [Socket] of array [RemoteCluster] of Cluster;

  meshUp     : array [HomeCluster] of Port;
  meshDown   : array [HomeCluster] of Port;
  linkUp     : array [Socket] of Port;
  linkDown   : array [Socket] of Port;
  memoryDown : Port;
  memoryUp   : Port;
  remoteUp   : array [Socket] of array [RemoteCluster] of Port;
  remoteDown : array [Socket] of array [RemoteCluster] of Port;

-- ============================================================================
-- Channels
-- ============================================================================

function ClassOf(command : Command; nack : boolean) : Class;
begin
  if nack then
    return RESPONSE;
  endif;
  switch command
    case RD, RDX, UPG, WB, INTS, INV, MRD, MWR:
      return REQUEST;
    else
      return RESPONSE;
  endswitch;
end;

function Depth(class : Class) : Fill;
begin
  if class = REQUEST then
    return REQUEST_DEPTH;
  else
    return RESPONSE_DEPTH;
  endif;
end;

function Room(port : Port; class : Class) : boolean;
begin
  return port[class].count < Depth(class);
end;

procedure Push(var port : Port; message : Message);
var class : Class;
begin
  class := ClassOf(message.command, message.nack);
  assert port[class].count < MAX_DEPTH "channel overflow";
  port[class].slot[port[class].count] := message;
  port[class].count := port[class].count + 1;
end;

procedure Send(var port : Port; command : Command);
var message : Message;
begin
  undefine message;
  message.command := command;
  message.nack := false;
  Push(port, message);
end;

procedure SendData(var port : Port; command : Command; data : Value);
var message : Message;
begin
  message.command := command;
  message.nack := false;
  message.data := data;
  Push(port, message);
end;

procedure SendNack(var port : Port; command : Command);
var message : Message;
begin
  undefine message;
  message.command := command;
  message.nack := true;
  Push(port, message);
end;

procedure Pop(var port : Port; class : Class);
begin
  for i : 1 .. MAX_DEPTH - 1 do
    if i < port[class].count then
      port[class].slot[i - 1] := port[class].slot[i];
    endif;
  endfor;
  port[class].count := port[class].count - 1;
  undefine port[class].slot[port[class].count];
end;

-- ============================================================================
-- Clusters
-- ============================================================================

-- A cluster sends on `up` and is answered on `down`.

procedure ClusterIntervene(var cluster : Cluster; command : Command;
                           var up : Port);
begin
  switch cluster.state
    case CACHE_M:
      SendData(up, IDATA, cluster.data);
      if command = INTS then
        cluster.state := CACHE_S;
      else
        cluster.state := CACHE_I;
        undefine cluster.data;
      endif;
    case CACHE_WB:
      -- a write-back copy gives its line to the first INV only
      if cluster.answered then
        Send(up, IACK);
      else
        SendData(up, IDATA, cluster.data);
        cluster.answered := command = INV;
      endif;
    case CACHE_S:
      Send(up, IACK);
      if command = INV then
        cluster.state := CACHE_I;
        undefine cluster.data;
      endif;
    case CACHE_I:
      Send(up, IACK);
  endswitch;
end;

-- An intervention that arrives while a request is open may have overtaken
-- its answer, so it is answered only after that answer.
procedure ClusterFinish(var cluster : Cluster; var up : Port);
var command : Command;
begin
  undefine cluster.pending;
  if !isundefined(cluster.held) then
    command := cluster.held;
    undefine cluster.held;
    ClusterIntervene(cluster, command, up);
  endif;
end;

-- Every exclusive grant is used for one store at once.
procedure Store(var cluster : Cluster);
begin
  cluster.data := (cluster.data + 1) % VALUES;
  latest := cluster.data;
end;

procedure ClusterReceive(var cluster : Cluster; message : Message;
                         var up : Port);
begin
  if message.nack then
    assert !isundefined(cluster.pending) & cluster.pending = message.command
      "unexpected NACK at cluster";
    assert message.command != WB "write-back refused";
    ClusterFinish(cluster, up);
    return;
  endif;

  switch message.command

    case DATA:
      assert !isundefined(cluster.pending) & cluster.pending = RD
        "unexpected DATA at cluster";
      assert message.data = latest "stale DATA";
      -- with an INV held, the line serves the one access and is not kept
      if isundefined(cluster.held) | cluster.held = INTS then
        cluster.state := CACHE_S;
        cluster.data := message.data;
      endif;
      ClusterFinish(cluster, up);

    case DATAX:
      assert !isundefined(cluster.pending) &
             (cluster.pending = RDX | cluster.pending = UPG)
        "unexpected DATAX at cluster";
      assert message.data = latest "stale DATAX";
      cluster.state := CACHE_M;
      cluster.data := message.data;
      Store(cluster);
      ClusterFinish(cluster, up);

    case ACK:
      assert !isundefined(cluster.pending) &
             (cluster.pending = UPG | cluster.pending = WB)
        "unexpected ACK at cluster";
      if cluster.pending = WB then
        cluster.state := CACHE_I;
        undefine cluster.data;
        cluster.answered := false;
      else
        assert cluster.state = CACHE_S "upgrade granted without a copy";
        cluster.state := CACHE_M;
        Store(cluster);
      endif;
      ClusterFinish(cluster, up);

    case INTS, INV:
      if !isundefined(cluster.pending) & cluster.pending != WB then
        assert isundefined(cluster.held) "second intervention held";
        cluster.held := message.command;
      else
        ClusterIntervene(cluster, message.command, up);
      endif;

    else
      error "unexpected command at cluster";
  endswitch;
end;

-- ============================================================================
-- Home directory
-- ============================================================================

function SameAgent(a : Agent; b : Agent) : boolean;
begin
  if a.remote != b.remote then
    return false;
  endif;
  if a.remote then
    return a.socket = b.socket;
  else
    return a.cluster = b.cluster;
  endif;
end;

function IsSharer(a : Agent) : boolean;
begin
  if a.remote then
    return home.sockets[a.socket];
  else
    return home.clusters[a.cluster];
  endif;
end;

function OwnerIs(a : Agent) : boolean;
begin
  if home.state = DIR_LI then
    return !a.remote & home.clusters[a.cluster];
  elsif home.state = DIR_GI then
    return a.remote & home.sockets[a.socket];
  else
    return false;
  endif;
end;

function ClusterAgent(h : HomeCluster) : Agent;
var a : Agent;
begin
  undefine a;
  a.remote := false;
  a.cluster := h;
  return a;
end;

function SocketAgent(s : Socket) : Agent;
var a : Agent;
begin
  undefine a;
  a.remote := true;
  a.socket := s;
  return a;
end;

function ResponseRoom(a : Agent) : boolean;
begin
  if a.remote then
    return Room(linkDown[a.socket], RESPONSE);
  else
    return Room(meshDown[a.cluster], RESPONSE);
  endif;
end;

-- Worst case of any action, as S1 reserves it before the state is known.
function HomeRequestRoom() : boolean;
begin
  for h : HomeCluster do
    if !Room(meshDown[h], REQUEST) | !Room(meshDown[h], RESPONSE) then
      return false;
    endif;
  endfor;
  for s : Socket do
    if !Room(linkDown[s], REQUEST) | !Room(linkDown[s], RESPONSE) then
      return false;
    endif;
  endfor;
  return memoryDown[REQUEST].count < MEMORY_DEPTH;
end;

function HomeResponseRoom() : boolean;
begin
  if !home.locked then
    return true;
  endif;
  if memoryDown[REQUEST].count >= MEMORY_DEPTH then
    return false;
  endif;
  if home.kind = HOME_EVICT then
    return true;
  endif;
  return ResponseRoom(home.requester);
end;

procedure SendToAgent(a : Agent; command : Command);
begin
  if a.remote then
    Send(linkDown[a.socket], command);
  else
    Send(meshDown[a.cluster], command);
  endif;
end;

procedure SendDataToAgent(a : Agent; command : Command; data : Value);
begin
  if a.remote then
    SendData(linkDown[a.socket], command, data);
  else
    SendData(meshDown[a.cluster], command, data);
  endif;
end;

procedure NackAgent(a : Agent; command : Command);
begin
  if a.remote then
    SendNack(linkDown[a.socket], command);
  else
    SendNack(meshDown[a.cluster], command);
  endif;
end;

procedure ClearMasks();
begin
  for h : HomeCluster do
    home.clusters[h] := false;
  endfor;
  for s : Socket do
    home.sockets[s] := false;
  endfor;
end;

procedure AddAgent(a : Agent);
begin
  if a.remote then
    home.sockets[a.socket] := true;
  else
    home.clusters[a.cluster] := true;
  endif;
end;

procedure SetOwner(a : Agent);
begin
  ClearMasks();
  AddAgent(a);
  if a.remote then
    home.state := DIR_GI;
  else
    home.state := DIR_LI;
  endif;
end;

-- Send `command` to every agent in the masks but `skip`; returns the count.
function Multicast(command : Command; skip : Agent) : Count;
var sent : Count;
    target : Agent;
begin
  sent := 0;
  for h : HomeCluster do
    undefine target;
    target.remote := false;
    target.cluster := h;
    if home.clusters[h] & !SameAgent(target, skip) then
      Send(meshDown[h], command);
      sent := sent + 1;
    endif;
  endfor;
  for s : Socket do
    undefine target;
    target.remote := true;
    target.socket := s;
    if home.sockets[s] & !SameAgent(target, skip) then
      Send(linkDown[s], command);
      sent := sent + 1;
    endif;
  endfor;
  return sent;
end;

function Owner() : Agent;
var a : Agent;
begin
  undefine a;
  for h : HomeCluster do
    if home.state = DIR_LI & home.clusters[h] then
      a := ClusterAgent(h);
    endif;
  endfor;
  for s : Socket do
    if home.state = DIR_GI & home.sockets[s] then
      a := SocketAgent(s);
    endif;
  endfor;
  return a;
end;

function IsOwner(a : Agent) : boolean;
begin
  if isundefined(home.owner.remote) then
    return false;
  endif;
  return SameAgent(a, home.owner);
end;

-- The owner is taken before the request rewrites the masks.
procedure Lock(kind : HomeKind; requester : Agent; answers : Count);
begin
  home.locked := true;
  home.kind := kind;
  home.requester := requester;
  home.owner := Owner();
  home.ownerWrote := false;
  home.answers := answers;
  home.dataSent := false;
  home.memoryRead := false;
end;

procedure Unlock();
begin
  home.locked := false;
  undefine home.kind;
  undefine home.requester;
  undefine home.owner;
  undefine home.ownerWrote;
  undefine home.answers;
  undefine home.dataSent;
  undefine home.memoryRead;
end;

procedure StartMemoryRead();
begin
  Send(memoryDown, MRD);
  home.memoryRead := true;
end;

procedure HomeRead(r : Agent);
begin
  switch home.state
    case DIR_I, DIR_LV, DIR_GV:
      Lock(HOME_READ, r, 0);
      StartMemoryRead();
      if r.remote then
        home.state := DIR_GV;
      elsif home.state = DIR_I then
        home.state := DIR_LV;
      endif;
    case DIR_LI, DIR_GI:
      -- the owner keeps a shared copy and stays in its mask
      Lock(HOME_READ, r, Multicast(INTS, r));
      if home.state = DIR_LI & !r.remote then
        home.state := DIR_LV;
      else
        home.state := DIR_GV;
      endif;
  endswitch;
  AddAgent(r);
end;

procedure HomeExclusive(r : Agent);
var sent : Count;
begin
  sent := Multicast(INV, r);
  Lock(HOME_EXCLUSIVE, r, sent);
  if sent = 0 then
    StartMemoryRead();
  endif;
  SetOwner(r);
end;

procedure HomeUpgrade(r : Agent);
var sent : Count;
begin
  sent := Multicast(INV, r);
  if sent = 0 then
    SendToAgent(r, ACK);
  else
    Lock(HOME_UPGRADE, r, sent);
  endif;
  SetOwner(r);
end;

-- Only the owner's write-back carries the line. Any other is stale.
procedure HomeWriteBack(r : Agent; data : Value);
begin
  SendToAgent(r, ACK);
  if home.locked then
    if IsOwner(r) then
      SendData(memoryDown, MWR, data);
      home.ownerWrote := true;
    endif;
  elsif OwnerIs(r) then
    SendData(memoryDown, MWR, data);
    home.state := DIR_I;
    ClearMasks();
  endif;
end;

procedure HomeRequest(r : Agent; message : Message);
begin
  if message.command = WB then
    HomeWriteBack(r, message.data);
    return;
  endif;

  if home.locked then
    NackAgent(r, message.command);
    return;
  endif;

  assert !OwnerIs(r) "request from the owner";

  switch message.command
    case RD:
      HomeRead(r);
    case RDX:
      HomeExclusive(r);
    case UPG:
      if (home.state = DIR_LV | home.state = DIR_GV) & IsSharer(r) then
        HomeUpgrade(r);
      else
        HomeExclusive(r);
      endif;
    else
      error "unexpected request at home";
  endswitch;
end;

-- Without the owner's line, memory holds the data once every answer is in.
procedure HomeFinish();
begin
  if home.answers != 0 | home.memoryRead then
    return;
  endif;
  switch home.kind
    case HOME_READ, HOME_EXCLUSIVE:
      if home.dataSent then
        Unlock();
      else
        StartMemoryRead();
      endif;
    case HOME_UPGRADE:
      SendToAgent(home.requester, ACK);
      Unlock();
    case HOME_EVICT:
      Unlock();
  endswitch;
end;

procedure HomeAnswer(sender : Agent; message : Message);
begin
  assert home.locked "stray response at home";
  switch message.command
    case IDATA:
      assert home.answers > 0 "unexpected IDATA at home";
      home.answers := home.answers - 1;
      -- after the owner's write-back its IDATA may come from a stale copy
      if IsOwner(sender) & !home.ownerWrote then
        assert home.answers = 0 "owner answered before the others";
        switch home.kind
          case HOME_READ:
            SendDataToAgent(home.requester, DATA, message.data);
            SendData(memoryDown, MWR, message.data);
            home.dataSent := true;
          case HOME_EXCLUSIVE:
            SendDataToAgent(home.requester, DATAX, message.data);
            home.dataSent := true;
          case HOME_EVICT:
            SendData(memoryDown, MWR, message.data);
          else
            error "owner answered an upgrade";
        endswitch;
      endif;
    case IACK:
      assert home.answers > 0 "unexpected IACK at home";
      home.answers := home.answers - 1;
    case MDATA:
      assert home.memoryRead "unexpected MDATA at home";
      home.memoryRead := false;
      if home.kind = HOME_READ then
        SendDataToAgent(home.requester, DATA, message.data);
      else
        SendDataToAgent(home.requester, DATAX, message.data);
      endif;
      home.dataSent := true;
    else
      error "unexpected response at home";
  endswitch;
  HomeFinish();
end;

-- Another line's miss takes this line's way.
procedure HomeEvict();
var nobody : Agent;
    sent : Count;
begin
  undefine nobody;
  sent := 0;
  for h : HomeCluster do
    if home.clusters[h] then
      Send(meshDown[h], INV);
      sent := sent + 1;
    endif;
  endfor;
  for s : Socket do
    if home.sockets[s] then
      Send(linkDown[s], INV);
      sent := sent + 1;
    endif;
  endfor;
  if sent != 0 then
    Lock(HOME_EVICT, nobody, sent);
  endif;
  home.state := DIR_I;
  ClearMasks();
end;

-- ============================================================================
-- Remote-line cache
-- ============================================================================

function RlcRequestRoom(s : Socket) : boolean;
begin
  for k : RemoteCluster do
    if !Room(remoteDown[s][k], REQUEST) | !Room(remoteDown[s][k], RESPONSE) then
      return false;
    endif;
  endfor;
  return Room(linkUp[s], REQUEST) & Room(linkUp[s], RESPONSE);
end;

function RlcInterventionRoom(s : Socket) : boolean;
begin
  for k : RemoteCluster do
    if !Room(remoteDown[s][k], REQUEST) then
      return false;
    endif;
  endfor;
  return Room(linkUp[s], RESPONSE);
end;

function RlcResponseRoom(s : Socket) : boolean;
begin
  if !rlc[s].locked then
    return true;
  endif;
  if !isundefined(rlc[s].requester) then
    if !Room(remoteDown[s][rlc[s].requester], RESPONSE) then
      return false;
    endif;
  endif;
  return Room(linkUp[s], RESPONSE) & Room(linkUp[s], REQUEST);
end;

function RlcOwner(s : Socket; c : RemoteCluster) : boolean;
begin
  return rlc[s].state = RLC_LI & rlc[s].clusters[c];
end;

-- The owner is taken before the transaction rewrites the mask.
procedure RlcLock(s : Socket; kind : RlcKind);
begin
  alias entry : rlc[s] do
  entry.locked := true;
  entry.kind := kind;
  entry.answers := 0;
  entry.homeNack := false;
  entry.lineValid := false;
  undefine entry.owner;
  for k : RemoteCluster do
    if RlcOwner(s, k) then
      entry.owner := k;
    endif;
  endfor;
  endalias;
end;

procedure RlcUnlock(s : Socket);
begin
  alias entry : rlc[s] do
  entry.locked := false;
  undefine entry.kind;
  undefine entry.requester;
  undefine entry.request;
  undefine entry.grant;
  undefine entry.owner;
  undefine entry.answers;
  undefine entry.homeNack;
  undefine entry.lineValid;
  undefine entry.lineData;
  undefine entry.intervention;
  endalias;
end;

-- INV or INTS to the local sharers but `skip` (undefined for none).
function RlcLocal(s : Socket; command : Command; skip : RemoteCluster) : Count;
var sent : Count;
    target : boolean;
begin
  sent := 0;
  for k : RemoteCluster do
    target := rlc[s].clusters[k];
    if !isundefined(skip) then
      if k = skip then
        target := false;
      endif;
    endif;
    if target then
      Send(remoteDown[s][k], command);
      sent := sent + 1;
      if command = INV then
        rlc[s].clusters[k] := false;
      endif;
    endif;
  endfor;
  return sent;
end;

function RlcSharers(s : Socket) : boolean;
begin
  return exists k : RemoteCluster do rlc[s].clusters[k] endexists;
end;

procedure RlcClearMask(s : Socket);
begin
  for k : RemoteCluster do
    rlc[s].clusters[k] := false;
  endfor;
end;

procedure RlcGrant(s : Socket; data : Value);
begin
  alias entry : rlc[s] do
  if entry.grant = ACK then
    Send(remoteDown[s][entry.requester], ACK);
  else
    SendData(remoteDown[s][entry.requester], entry.grant, data);
  endif;
  endalias;
end;

procedure RlcWriteBack(s : Socket; c : RemoteCluster; data : Value);
begin
  alias entry : rlc[s] do
  Send(remoteDown[s][c], ACK);
  if entry.locked then
    -- after its write-back the owner's IDATA carries no line
    if !isundefined(entry.owner) then
      if entry.owner = c then
        entry.data := data;
        undefine entry.owner;
      endif;
    endif;
  elsif RlcOwner(s, c) then
    entry.data := data;
    entry.state := RLC_LV;
    entry.clusters[c] := false;
  endif;
  endalias;
end;

procedure RlcFinish(s : Socket);
begin
  alias entry : rlc[s] do
  if entry.answers != 0 then
    return;
  endif;

  switch entry.kind

    case RLC_READ:
      if entry.homeNack then
        SendNack(remoteDown[s][entry.requester], RD);
      else
        RlcGrant(s, entry.lineData);
        entry.state := RLC_GV;
        entry.data := entry.lineData;
        entry.clusters[entry.requester] := true;
      endif;

    case RLC_EXCLUSIVE:
      if entry.homeNack then
        SendNack(remoteDown[s][entry.requester], entry.request);
      else
        if entry.lineValid then
          RlcGrant(s, entry.lineData);
        else
          RlcGrant(s, entry.data);
        endif;
        entry.state := RLC_LI;
        undefine entry.data;
        RlcClearMask(s);
        entry.clusters[entry.requester] := true;
      endif;

    case RLC_LOCAL:
      RlcGrant(s, entry.data);
      if entry.grant = DATA then
        entry.state := RLC_LV;
        entry.clusters[entry.requester] := true;
      else
        entry.state := RLC_LI;
        undefine entry.data;
        RlcClearMask(s);
        entry.clusters[entry.requester] := true;
      endif;

    case RLC_INTERVENE:
      switch entry.state
        case RLC_LV, RLC_LI:
          SendData(linkUp[s], IDATA, entry.data);
        else
          Send(linkUp[s], IACK);
      endswitch;
      if entry.state != RLC_NOTIN then
        if entry.intervention = INTS & entry.state != RLC_GI then
          entry.state := RLC_GV;
        else
          entry.state := RLC_GI;
          undefine entry.data;
          RlcClearMask(s);
        endif;
      endif;

    case RLC_EVICT, RLC_WRITE_BACK:
      entry.state := RLC_NOTIN;
      undefine entry.data;
      RlcClearMask(s);
      -- the eviction invalidated every local copy
      if !isundefined(entry.deferred) then
        Send(linkUp[s], IACK);
        undefine entry.deferred;
      endif;

    case RLC_RECALL:
      entry.state := RLC_LV;
  endswitch;

  RlcUnlock(s);
  endalias;
end;

procedure RlcClusterRequest(s : Socket; c : RemoteCluster; message : Message);
var sharer : boolean;
    nobody : RemoteCluster;
begin
  alias entry : rlc[s] do
  undefine nobody;

  if message.command = WB then
    RlcWriteBack(s, c, message.data);
    return;
  endif;

  if entry.locked then
    SendNack(remoteDown[s][c], message.command);
    return;
  endif;

  assert !RlcOwner(s, c) "request from the RLC owner";
  sharer := entry.clusters[c];

  switch message.command
    case RD:
      switch entry.state
        case RLC_LV, RLC_GV:
          SendData(remoteDown[s][c], DATA, entry.data);
          entry.clusters[c] := true;
        case RLC_LI:
          RlcLock(s, RLC_LOCAL);
          entry.answers := RlcLocal(s, INTS, nobody);
          entry.grant := DATA;
        case RLC_GI, RLC_NOTIN:
          entry.state := RLC_GI;
          Send(linkUp[s], RD);
          RlcLock(s, RLC_READ);
          entry.answers := 1;
          entry.grant := DATA;
      endswitch;

    case RDX, UPG:
      switch entry.state
        case RLC_LV, RLC_LI:
          RlcLock(s, RLC_LOCAL);
          entry.answers := RlcLocal(s, INV, c);
        case RLC_GV:
          RlcLock(s, RLC_EXCLUSIVE);
          entry.answers := RlcLocal(s, INV, c) + 1;
          Send(linkUp[s], UPG);
        case RLC_GI, RLC_NOTIN:
          entry.state := RLC_GI;
          RlcLock(s, RLC_EXCLUSIVE);
          entry.answers := RlcLocal(s, INV, c) + 1;
          Send(linkUp[s], RDX);
      endswitch;
      if message.command = UPG & sharer & (entry.state = RLC_LV | entry.state = RLC_GV) then
        entry.grant := ACK;
      else
        entry.grant := DATAX;
      endif;

    else
      error "unexpected request at RLC";
  endswitch;

  if entry.locked then
    entry.requester := c;
    entry.request := message.command;
    RlcFinish(s);
  endif;

  endalias;
end;

procedure RlcIntervention(s : Socket; command : Command);
var nobody : RemoteCluster;
begin
  alias entry : rlc[s] do
  undefine nobody;

  if entry.locked then
    assert isundefined(entry.deferred) "second deferred intervention";
    entry.deferred := command;
    return;
  endif;

  switch entry.state
    case RLC_LV, RLC_GV:
      RlcLock(s, RLC_INTERVENE);
      if command = INV then
        entry.answers := RlcLocal(s, INV, nobody);
      endif;
    case RLC_LI:
      RlcLock(s, RLC_INTERVENE);
      entry.answers := RlcLocal(s, command, nobody);
    case RLC_GI:
      RlcLock(s, RLC_INTERVENE);
    case RLC_NOTIN:
      RlcLock(s, RLC_INTERVENE);
      for k : RemoteCluster do
        Send(remoteDown[s][k], command);
        entry.answers := entry.answers + 1;
      endfor;
  endswitch;
  entry.intervention := command;
  RlcFinish(s);

  endalias;
end;

procedure RlcAnswer(s : Socket; sender : RemoteCluster; message : Message);
var fromOwner : boolean;
begin
  alias entry : rlc[s] do
  assert entry.locked "stray response at RLC";
  assert entry.answers > 0 "unexpected answer at RLC";
  entry.answers := entry.answers - 1;
  if message.nack then
    entry.homeNack := true;
  else
    switch message.command
      case DATA, DATAX:
        entry.lineValid := true;
        entry.lineData := message.data;
      case IDATA:
        fromOwner := false;
        if !isundefined(entry.owner) then
          fromOwner := entry.owner = sender;
        endif;
        -- only the owner's IDATA carries the line; at NOTIN none does
        if fromOwner then
          entry.data := message.data;
        endif;
      case IACK, ACK:
      else
        error "unexpected response at RLC";
    endswitch;
  endif;
  RlcFinish(s);
  endalias;
end;

-- Another line's miss takes this line's way.
procedure RlcEvict(s : Socket);
var nobody : RemoteCluster;
begin
  alias entry : rlc[s] do
  undefine nobody;
  switch entry.state
    case RLC_GI:
      entry.state := RLC_NOTIN;
    case RLC_GV:
      RlcLock(s, RLC_EVICT);
      entry.answers := RlcLocal(s, INV, nobody);
      RlcFinish(s);
    case RLC_LV:
      -- local sharers are called back first, so that the write-back leaves
      -- with the evicting request and never on an answer
      if RlcSharers(s) then
        RlcLock(s, RLC_RECALL);
        entry.answers := RlcLocal(s, INV, nobody);
      else
        RlcLock(s, RLC_WRITE_BACK);
        SendData(linkUp[s], WB, entry.data);
        entry.answers := 1;
      endif;
    case RLC_LI:
      RlcLock(s, RLC_RECALL);
      entry.answers := RlcLocal(s, INTS, nobody);
    else
      error "evicting an absent line";
  endswitch;
  endalias;
end;

-- ============================================================================
-- Cluster rules
-- ============================================================================

ruleset h : HomeCluster do
  alias cluster : homeClusters[h]; up : meshUp[h]; down : meshDown[h] do

  rule "home cluster reads"
    cluster.state = CACHE_I & isundefined(cluster.pending) & Room(up, REQUEST)
  ==>
    Send(up, RD);
    cluster.pending := RD;
  endrule;

  rule "home cluster reads exclusive"
    cluster.state = CACHE_I & isundefined(cluster.pending) & Room(up, REQUEST)
  ==>
    Send(up, RDX);
    cluster.pending := RDX;
  endrule;

  rule "home cluster upgrades"
    cluster.state = CACHE_S & isundefined(cluster.pending) & Room(up, REQUEST)
  ==>
    Send(up, UPG);
    cluster.pending := UPG;
  endrule;

  rule "home cluster drops a shared copy"
    cluster.state = CACHE_S & isundefined(cluster.pending)
  ==>
    cluster.state := CACHE_I;
    undefine cluster.data;
  endrule;

  rule "home cluster writes back"
    cluster.state = CACHE_M & isundefined(cluster.pending) & Room(up, REQUEST)
  ==>
    SendData(up, WB, cluster.data);
    cluster.state := CACHE_WB;
    cluster.pending := WB;
  endrule;

  rule "home cluster takes a request"
    down[REQUEST].count > 0 & Room(up, RESPONSE)
  ==>
    ClusterReceive(cluster, down[REQUEST].slot[0], up);
    Pop(down, REQUEST);
  endrule;

  rule "home cluster takes a response"
    down[RESPONSE].count > 0 & (isundefined(cluster.held) | Room(up, RESPONSE))
  ==>
    ClusterReceive(cluster, down[RESPONSE].slot[0], up);
    Pop(down, RESPONSE);
  endrule;

  endalias;
endruleset;

ruleset s : Socket; c : RemoteCluster do
  alias cluster : remoteClusters[s][c]; up : remoteUp[s][c];
        down : remoteDown[s][c] do

  rule "remote cluster reads"
    cluster.state = CACHE_I & isundefined(cluster.pending) & Room(up, REQUEST)
  ==>
    Send(up, RD);
    cluster.pending := RD;
  endrule;

  rule "remote cluster reads exclusive"
    cluster.state = CACHE_I & isundefined(cluster.pending) & Room(up, REQUEST)
  ==>
    Send(up, RDX);
    cluster.pending := RDX;
  endrule;

  rule "remote cluster upgrades"
    cluster.state = CACHE_S & isundefined(cluster.pending) & Room(up, REQUEST)
  ==>
    Send(up, UPG);
    cluster.pending := UPG;
  endrule;

  rule "remote cluster drops a shared copy"
    cluster.state = CACHE_S & isundefined(cluster.pending)
  ==>
    cluster.state := CACHE_I;
    undefine cluster.data;
  endrule;

  rule "remote cluster writes back"
    cluster.state = CACHE_M & isundefined(cluster.pending) & Room(up, REQUEST)
  ==>
    SendData(up, WB, cluster.data);
    cluster.state := CACHE_WB;
    cluster.pending := WB;
  endrule;

  rule "remote cluster takes a request"
    down[REQUEST].count > 0 & Room(up, RESPONSE)
  ==>
    ClusterReceive(cluster, down[REQUEST].slot[0], up);
    Pop(down, REQUEST);
  endrule;

  rule "remote cluster takes a response"
    down[RESPONSE].count > 0 & (isundefined(cluster.held) | Room(up, RESPONSE))
  ==>
    ClusterReceive(cluster, down[RESPONSE].slot[0], up);
    Pop(down, RESPONSE);
  endrule;

  endalias;
endruleset;

-- ============================================================================
-- Home rules
-- ============================================================================

ruleset h : HomeCluster do
  rule "home takes a cluster request"
    meshUp[h][REQUEST].count > 0 & HomeRequestRoom()
  ==>
    HomeRequest(ClusterAgent(h), meshUp[h][REQUEST].slot[0]);
    Pop(meshUp[h], REQUEST);
  endrule;

  rule "home takes a cluster response"
    meshUp[h][RESPONSE].count > 0 & HomeResponseRoom()
  ==>
    HomeAnswer(ClusterAgent(h), meshUp[h][RESPONSE].slot[0]);
    Pop(meshUp[h], RESPONSE);
  endrule;
endruleset;

ruleset s : Socket do
  rule "home takes a socket request"
    linkUp[s][REQUEST].count > 0 & HomeRequestRoom()
  ==>
    HomeRequest(SocketAgent(s), linkUp[s][REQUEST].slot[0]);
    Pop(linkUp[s], REQUEST);
  endrule;

  rule "home takes a socket response"
    linkUp[s][RESPONSE].count > 0 & HomeResponseRoom()
  ==>
    HomeAnswer(SocketAgent(s), linkUp[s][RESPONSE].slot[0]);
    Pop(linkUp[s], RESPONSE);
  endrule;
endruleset;

rule "home takes memory data"
  memoryUp[RESPONSE].count > 0 & HomeResponseRoom()
==>
var nobody : Agent;
begin
  undefine nobody;
  HomeAnswer(nobody, memoryUp[RESPONSE].slot[0]);
  Pop(memoryUp, RESPONSE);
endrule;

rule "home evicts the line"
  !home.locked & home.state != DIR_I & HomeRequestRoom()
==>
  HomeEvict();
endrule;

-- ============================================================================
-- Memory rules
-- ============================================================================

rule "memory takes a request"
  memoryDown[REQUEST].count > 0 & Room(memoryUp, RESPONSE)
==>
  alias message : memoryDown[REQUEST].slot[0] do
  if message.command = MRD then
    SendData(memoryUp, MDATA, memory);
  else
    assert message.command = MWR "unexpected command at memory";
    memory := message.data;
  endif;
  endalias;
  Pop(memoryDown, REQUEST);
endrule;

-- ============================================================================
-- RLC rules
-- ============================================================================

ruleset s : Socket; c : RemoteCluster do
  rule "RLC takes a cluster request"
    remoteUp[s][c][REQUEST].count > 0 & RlcRequestRoom(s)
  ==>
    RlcClusterRequest(s, c, remoteUp[s][c][REQUEST].slot[0]);
    Pop(remoteUp[s][c], REQUEST);
  endrule;

  rule "RLC takes a cluster response"
    remoteUp[s][c][RESPONSE].count > 0 & RlcResponseRoom(s)
  ==>
    RlcAnswer(s, c, remoteUp[s][c][RESPONSE].slot[0]);
    Pop(remoteUp[s][c], RESPONSE);
  endrule;
endruleset;

ruleset s : Socket do
  rule "RLC takes an intervention"
    linkDown[s][REQUEST].count > 0 & RlcInterventionRoom(s)
  ==>
    RlcIntervention(s, linkDown[s][REQUEST].slot[0].command);
    Pop(linkDown[s], REQUEST);
  endrule;

  rule "RLC takes a home response"
    linkDown[s][RESPONSE].count > 0 & RlcResponseRoom(s)
  ==>
  var nobody : RemoteCluster;
  begin
    undefine nobody;
    RlcAnswer(s, nobody, linkDown[s][RESPONSE].slot[0]);
    Pop(linkDown[s], RESPONSE);
  endrule;

  rule "RLC carries out a deferred intervention"
    !rlc[s].locked & !isundefined(rlc[s].deferred) & RlcInterventionRoom(s)
  ==>
  var command : Command;
  begin
    command := rlc[s].deferred;
    undefine rlc[s].deferred;
    RlcIntervention(s, command);
  endrule;

  rule "RLC evicts the line"
    !rlc[s].locked & isundefined(rlc[s].deferred) & rlc[s].state != RLC_NOTIN
    & RlcInterventionRoom(s) & Room(linkUp[s], REQUEST)
  ==>
    RlcEvict(s);
  endrule;
endruleset;

-- ============================================================================
-- Start
-- ============================================================================

startstate "idle"
begin
  undefine home;
  home.state := DIR_I;
  ClearMasks();
  home.locked := false;
  memory := 0;
  latest := 0;

  for h : HomeCluster do
    undefine homeClusters[h];
    homeClusters[h].state := CACHE_I;
    homeClusters[h].answered := false;
    undefine meshUp[h];
    undefine meshDown[h];
    for k : Class do
      meshUp[h][k].count := 0;
      meshDown[h][k].count := 0;
    endfor;
  endfor;

  for s : Socket do
    undefine rlc[s];
    rlc[s].state := RLC_NOTIN;
    rlc[s].locked := false;
    for c : RemoteCluster do
      rlc[s].clusters[c] := false;
      undefine remoteClusters[s][c];
      remoteClusters[s][c].state := CACHE_I;
      remoteClusters[s][c].answered := false;
      undefine remoteUp[s][c];
      undefine remoteDown[s][c];
      for k : Class do
        remoteUp[s][c][k].count := 0;
        remoteDown[s][c][k].count := 0;
      endfor;
    endfor;
    undefine linkUp[s];
    undefine linkDown[s];
    for k : Class do
      linkUp[s][k].count := 0;
      linkDown[s][k].count := 0;
    endfor;
  endfor;

  undefine memoryDown;
  undefine memoryUp;
  for k : Class do
    memoryDown[k].count := 0;
    memoryUp[k].count := 0;
  endfor;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "single writer"
  forall h : HomeCluster do
    homeClusters[h].state = CACHE_M ->
      (forall g : HomeCluster do g != h -> homeClusters[g].state != CACHE_M & homeClusters[g].state != CACHE_S endforall)
      & (forall s : Socket do forall c : RemoteCluster do
           remoteClusters[s][c].state != CACHE_M & remoteClusters[s][c].state != CACHE_S
         endforall endforall)
  endforall
  &
  forall s : Socket do forall c : RemoteCluster do
    remoteClusters[s][c].state = CACHE_M ->
      (forall h : HomeCluster do homeClusters[h].state != CACHE_M & homeClusters[h].state != CACHE_S endforall)
      & (forall t : Socket do forall d : RemoteCluster do
           (t != s | d != c) -> remoteClusters[t][d].state != CACHE_M & remoteClusters[t][d].state != CACHE_S
         endforall endforall)
  endforall endforall;

invariant "copies hold the latest value"
  (forall h : HomeCluster do
     (homeClusters[h].state = CACHE_S | homeClusters[h].state = CACHE_M)
       -> homeClusters[h].data = latest
   endforall)
  &
  (forall s : Socket do forall c : RemoteCluster do
     (remoteClusters[s][c].state = CACHE_S | remoteClusters[s][c].state = CACHE_M)
       -> remoteClusters[s][c].data = latest
   endforall endforall);
