# The flat list of the top's endpoints without its first endpoint
$1 == "endpoint" && !dropped { dropped = 1; next }
{ print }
