# Routed delay of every global clock net to its sinks, run by nextpnr after routing
count = 0
for name, net in ctx.nets:
    if not name.startswith("$glbnet$"):
        continue
    print(f"clock_route_delays: net {name}, driver {net.driver.cell.name}.{net.driver.port}")
    for user in net.users:
        delay = ctx.getNetinfoRouteDelay(net, user)
        print(f"clock_route_delays:   {user.cell.name}.{user.port} {delay / 1000.0:.3f} ns")
        count += 1
print(f"clock_route_delays: {count} clock sinks")
